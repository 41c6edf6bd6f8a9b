# Receive-lane Volterra equalizer

PROJECT_DIR := $(CURDIR)
BUILD ?= $(PROJECT_DIR)/build
NETLIST_DIR ?= $(BUILD)
LEVELS := veq_slice veq_adapt veq_top
PARTITIONS := veq_slice veq_adapt
VIEW_CORNERS := slow typ fast
PYTHON ?= python3
VIEWER ?= openroad
IMAGE_STAGE ?= 3_place
IMAGE_WIDTH ?= 1400
export TMPDIR := /tmp
.DEFAULT_GOAL := help

# Cells that no repair may add; the platform's own list is replaced, so
# it is repeated here
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis, simulation and equivalence come from tools.mk; the layout's
# tool from layout.mk
-include tools/tools.mk
include tools/layout.mk

require = $(if $(strip $($(1))),,$(error $(1) is not set: tools/tools.mk must define it ($(2))))

# Put the folder $(1), written beside its place, in place of $(2), so that a
# step reading it meets the old folder or the new one, never a half-written
# one. Where mv can exchange the two in one rename the folder is never
# missing; elsewhere the old one is moved aside first, which leaves a gap of
# a few milliseconds.
replace_folder = { if [ -e $(2) ] && mv -T --exchange $(1) $(2) 2>/dev/null; then rm -rf $(1); \
	else { if [ -e $(2) ]; then mv -T $(2) $(2).old.$$$$; fi && mv -T $(1) $(2) && rm -rf $(2).old.$$$$; }; fi; }

results = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/flow/reports/asap7/$(1)/base
floorplan_dir = $(BUILD)/$(1)/flow/floorplan
views_dir = $(BUILD)/$(1)/views
platform_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
macro_lefs.veq_slice = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
macro_lefs.veq_adapt = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
macro_lefs.veq_top = $(BUILD)/veq_slice/views/veq_slice.lef $(BUILD)/veq_adapt/views/veq_adapt.lef \
	$(PROJECT_DIR)/macros/rx_adc/rx_adc.lef

.PHONY: help
help:
	@echo "Levels: $(LEVELS)"
	@echo "  make synth-LEVEL       synthesize a level"
	@echo "  make floorplan-LEVEL   die, pins, macros, taps and power grid"
	@echo "  make place-LEVEL       placement, timing and DEF at placement"
	@echo "  make congestion-LEVEL  global route of the placed level, for its overflow"
	@echo "  make cts-LEVEL         clock tree, then setup and hold repair"
	@echo "  make route-LEVEL       global and detailed routing, fill cells"
	@echo "  make finish-LEVEL      final database, DEF, netlist, parasitics and GDS"
	@echo "  make eco-LEVEL         repair of the last violations on the routed level"
	@echo "  make flow-LEVEL        every stage from the floorplan on"
	@echo "  make views-LEVEL       a partition's abstract LEF, Liberty views and GDS"
	@echo "  make image-LEVEL       picture of the placed level"
	@echo "  make pins-LEVEL        regenerate the committed pin order"
	@echo "  make check-floorplan   hold the placed levels to the floorplan targets"
	@echo "  make handoff           the integration package in build/handoff, then its check: release 1.5's"
	@echo "                         recovered levels, with leakage at TT, SS and FF from the power runs of"
	@echo "                         make vt-power-recovered; HANDOFF_NO_LEAKAGE=REASON leaves the leakage"
	@echo "                         columns out"
	@echo "  make check-handoff     check that the package is complete and its views agree, and that"
	@echo "                         release.tsv names the release, the checkout's commit, the run"
	@echo "                         (HANDOFF_RUN) whose sign-off passed on the packed layouts, and the top;"
	@echo "                         HANDOFF_NO_RELEASE_CHECKS=REASON leaves those release checks out"
	@echo "  make check-handoff-selftest  the check against planted faulty packages"

# Synthesis. The adaptation is built from the patched sources, whose
# scheduler keeps the order of pending requests.
SYNTH_DESIGN.veq_adapt = designs/veq_adapt_sched.json
synth-veq_adapt: eco-source

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call require,SYNTH_RUN,a command taking the level as its argument)
	$(call SYNTH_RUN,$*)

# Floorplan

.PHONY: $(addprefix pins-,$(LEVELS))
$(addprefix pins-,$(LEVELS)): pins-%:
	@test -f $(call layout_netlist,$*) || { echo "pins-$*: no netlist $(call layout_netlist,$*); run make synth-$*"; exit 1; }
	$(PYTHON) flow/floorplan.py pins $* --netlist $(call layout_netlist,$*) --out flow/pins/$*.txt

.PHONY: $(addprefix floorplan-,$(LEVELS))
$(addprefix floorplan-,$(LEVELS)): floorplan-%:
	@test -f $(call layout_netlist,$*) || { echo "floorplan-$*: no netlist $(call layout_netlist,$*); run make synth-$*"; exit 1; }
	@for lef in $(macro_lefs.$*); do test -f $$lef || { echo "floorplan-$*: missing $$lef; run make views of the partitions first"; exit 1; }; done
	$(PYTHON) flow/floorplan.py plan $* --netlist $(call layout_netlist,$*) \
		--lef $(platform_lefs) $(macro_lefs.$*) --pins flow/pins/$*.txt --out $(call floorplan_dir,$*)
	mkdir -p $(call results,$*)
	@# Hand the netlist to the flow, and start again from it when it or its
	@# constraints changed
	if [ ! -f $(call results,$*)/1_synth.odb ] || [ $(call layout_netlist,$*) -nt $(call results,$*)/1_synth.odb ] \
		|| [ -n "$$(find constraints -name '$*_*.sdc' -newer $(call results,$*)/1_synth.odb)" ]; then \
		cp -p $(call layout_netlist,$*) $(call results,$*)/1_2_yosys.v; \
		echo "source $(PROJECT_DIR)/constraints/$*_func.sdc" > $(call results,$*)/1_2_yosys.sdc; \
		rm -f $(call results,$*)/1_synth.odb; \
	fi
	$(call layout_make,$*,$(call results,$*)/1_synth.odb)
	$(call layout_make,$*,do-floorplan)

# Placement

.PHONY: $(addprefix place-,$(LEVELS))
$(addprefix place-,$(LEVELS)): place-%:
	@test -f $(call results,$*)/2_floorplan.odb || { echo "place-$*: no floorplan; run make floorplan-$*"; exit 1; }
	$(call layout_make,$*,do-place)

.PHONY: $(addprefix congestion-,$(LEVELS))
$(addprefix congestion-,$(LEVELS)): congestion-%:
	@test -f $(call results,$*)/3_place.odb || { echo "congestion-$*: not placed; run make place-$*"; exit 1; }
	$(call layout_script,$*,$(PROJECT_DIR)/flow/hooks/congestion.tcl,3_congestion)

# Partition views from the final layout, one corner a session: with several
# corners loaded the fast view takes the slow corner's clock-to-output
.PHONY: $(addprefix views-,$(LEVELS))
$(addprefix views-,$(LEVELS)): views-%:
	@test -f $(call results,$*)/6_final.odb || { echo "views-$*: not finished; run make finish-$*"; exit 1; }
	@# Views come from constraints without the drivers at the inputs, which
	@# would be counted into every arc
	grep -v '^set_driving_cell' $(call results,$*)/6_final.sdc > $(call results,$*)/6_final_views.sdc
	new=$(call views_dir,$*).new.$$$$ && \
	$(foreach corner,$(VIEW_CORNERS),$(call layout_script,$*,$(PROJECT_DIR)/flow/hooks/write_views.tcl,views_$(corner),CORNERS=$(corner) VIEWS_DIR=$$new) &&) \
	cp $(call results,$*)/6_final.gds $$new/$*.gds && $(call replace_folder,$$new,$(call views_dir,$*)) || { rm -rf $$new; exit 1; }

# Pictures

.PHONY: $(addprefix image-,$(LEVELS))
$(addprefix image-,$(LEVELS)): image-%:
	@test -f $(call results,$*)/$(IMAGE_STAGE).def || { echo "image-$*: no $(IMAGE_STAGE).def; run make place-$*"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(call layout_script,$*,$(PROJECT_DIR)/flow/hooks/image.tcl,image,OPENROAD_EXE=$$(command -v $(VIEWER)) \
		IMAGE_DEF=$(call results,$*)/$(IMAGE_STAGE).def IMAGE_FILE=$(call reports,$*)/$*_$(IMAGE_STAGE).png IMAGE_WIDTH=$(IMAGE_WIDTH))

# Clock tree, routing and finish. Each stage starts from the database that
# the one before saved, and writes its own with a DEF beside it.
.PHONY: $(addprefix cts-,$(LEVELS))
$(addprefix cts-,$(LEVELS)): cts-%:
	@test -f $(call results,$*)/3_place.odb || { echo "cts-$*: not placed; run make place-$*"; exit 1; }
	$(call layout_make,$*,do-cts)

.PHONY: $(addprefix route-,$(LEVELS))
$(addprefix route-,$(LEVELS)): route-%:
	@test -f $(call results,$*)/4_cts.odb || { echo "route-$*: no clock tree; run make cts-$*"; exit 1; }
	$(call layout_make,$*,do-route)

.PHONY: $(addprefix finish-,$(LEVELS))
$(addprefix finish-,$(LEVELS)): finish-%:
	@test -f $(call results,$*)/5_route.odb || { echo "finish-$*: not routed; run make route-$*"; exit 1; }
	$(call layout_make,$*,do-finish do-gds)
	$(call level_vias,$*)

# A partition's via cells get its name in its GDS, since the slice and the
# adaptation draw different vias under one name, and the top's merge keeps
# only one of them
level_vias = $(if $(filter $(1),$(PARTITIONS)),$(PYTHON) scripts/gds_level_vias.py $(call results,$(1))/6_final.gds --level $(1))

# The ECO reads the final database and, where it changes it, hands it back
# as the filled database, from which the final one and the GDS are made again.
# The clock branches' depth is set first, the functional repair follows,
# and shift-mode hold at the chain heads, which touches a few nets, comes
# last.
.PHONY: $(addprefix eco-,$(LEVELS))
$(addprefix eco-,$(LEVELS)): eco-%:
	@test -f $(call results,$*)/6_final.odb || { echo "eco-$*: not finished; run make finish-$*"; exit 1; }
	rm -f $(call results,$*)/7_eco_clock.changed $(call results,$*)/7_eco.changed $(call results,$*)/7_eco_shift.changed
	$(call layout_script,$*,$(PROJECT_DIR)/flow/hooks/eco_clock.tcl,7_eco_clock)
	if [ -f $(call results,$*)/7_eco_clock.changed ]; then \
		cp $(call results,$*)/6_final.sdc $(call results,$*)/6_1_fill.sdc && $(call layout_make,$*,do-6_report do-gds); fi
	$(call layout_script,$*,$(PROJECT_DIR)/flow/hooks/eco.tcl,7_eco)
	if [ -f $(call results,$*)/7_eco.changed ]; then $(call layout_make,$*,do-6_report do-gds); fi
	@# Shift constraints are read in the script, after the parasitics
	echo "# shift constraints follow in the script" > $(call results,$*)/7_eco_shift.sdc
	$(call layout_script,$*,$(PROJECT_DIR)/flow/hooks/eco_shift.tcl,7_eco_shift)
	if [ -f $(call results,$*)/7_eco_shift.changed ]; then \
		cp $(call results,$*)/6_final.sdc $(call results,$*)/6_1_fill.sdc && $(call layout_make,$*,do-6_report do-gds); fi
	$(call level_vias,$*)

.PHONY: $(addprefix flow-,$(LEVELS))
$(addprefix flow-,$(LEVELS)): flow-%:
	$(MAKE) --no-print-directory floorplan-$* place-$* cts-$* route-$* finish-$* eco-$*
	$(if $(filter $*,$(PARTITIONS)),$(MAKE) --no-print-directory views-$*)

# Checks

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py

.PHONY: check-floorplan
check-floorplan:
	$(CHECK_FLOORPLAN) $(foreach level,$(LEVELS),--level $(level) $(call results,$(level))/3_place.def \
		$(call floorplan_dir,$(level))/floorplan.json) --lef $(platform_lefs) $(foreach level,$(LEVELS),$(macro_lefs.$(level)))

.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@echo "check-floorplan-selftest: the bad case must fail"
	@if $(CHECK_FLOORPLAN) --level veq_top tests/cases/floorplan/bad_top.def tests/cases/floorplan/bad_top.json \
		--lef tests/cases/floorplan/macros.lef > $(TMPDIR)/check_floorplan_selftest.log 2>&1; then \
		cat $(TMPDIR)/check_floorplan_selftest.log; echo "check-floorplan-selftest: FAIL, the bad case passed"; exit 1; fi
	@grep '^FAIL' $(TMPDIR)/check_floorplan_selftest.log
	@for fault in $$(grep -v '^#' tests/cases/floorplan/bad_top.expected); do \
		grep -q "FAIL $$fault" $(TMPDIR)/check_floorplan_selftest.log || { echo "check-floorplan-selftest: FAIL, $$fault not reported"; exit 1; }; done
	@echo "check-floorplan-selftest: PASS, every planted fault was reported"

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/flow $(BUILD)/$(level)/views $(BUILD)/$(level)/views_vt $(BUILD)/$(level)/vt) \
		$(BUILD)/power

# Checks and continuous integration
include checks.mk
include ci.mk
include eco.mk
include recovery.mk
include handoff.mk
