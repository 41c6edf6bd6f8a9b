# Leakage recovery by threshold-voltage swap

# Each level's routed database is the start: the slice and the adaptation
# from their final layouts, the top from the ECO'd top. The recovered level
# is a layout variant of its own, whose partitions' views the recovered top
# reads.
VT_VARIANT = vt
VT_LEVELS = veq_slice veq_adapt veq_top
vt_start.veq_slice = base
vt_start.veq_adapt = base
vt_start.veq_top = $(ECO_VARIANT)
vt_start_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/$(vt_start.$(1))
vt_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/$(VT_VARIANT)
vt_work = $(BUILD)/$(1)/$(VT_VARIANT)
vt_views = $(BUILD)/$(1)/views_$(VT_VARIANT)

# The starts' final DEFs: the slice's as the release run rel-5 signed it
# off, the adaptation's with the scheduler's order mend and the ECO'd top's
# with the new ADC abstract as the working build made them before the
# goals were set. The recovery starts from these layouts only.
VT_START_SHA256.veq_slice = c14709bc73ff476d23200271c267480ab29fb8e22f395a39112dbf2291122407
VT_START_SHA256.veq_adapt = 079209e263f2aba583a418f25c16681a97f53a0ffe7217e49fb4729d8ee63b18
VT_START_SHA256.veq_top = 31a41aac4a213b1d66d705a3bb7a742c7eea83bc62742569e2b6f8bba3b78f87
vt_start_check = digest=$$(sha256sum $(call vt_start_results,$(1))/6_final.def 2>/dev/null | cut -c1-64); \
	if [ "$$digest" != "$(VT_START_SHA256.$(1))" ]; then \
		echo "vt-start-check: $(1)'s start $(call vt_start_results,$(1))/6_final.def is not the recovery's start (sha256 $${digest:-missing})"; exit 1; fi; \
	echo "vt-start-check: $(1)'s start is the recovery's start"

# The top holds the cones at its partitions' pins and the ADC's outputs,
# and the logic into and out of its port registers
VT_MACRO_CONES.veq_top = veq_slice veq_adapt rx_adc
VT_HOLD_NEIGHBOURS.veq_top = 1

# Guard band at SS: every path through a swapped cell keeps this much setup
# slack in the layout tool's timing. It is the level's goal at SS, the
# start's worst slack as sign-off times it less 2 ps, plus 1 ps for paths
# that the layout tool reads with more slack than sign-off, and at least
# 10 ps. On the starts the layout tool read less slack than sign-off on
# each level's worst path (adaptation 16.59 against 17.81 ps, top 3.15
# against 24.25). In the run guard-1 sign-off read each recovered level's
# worst setup path at SS above its guard: the adaptation 17.32 ps against
# 16.81, the top 23.45 (the trim's gain path, which the swap reaches)
# against 23.25 (run record "Release 1.5 recovery guard"). The slice's
# start has less than 12 ps, so it keeps the floor.
VT_GUARD_ALLOWANCE_PS = 1
VT_GUARD_FLOOR_PS = 10
vt_guard = $(PYTHON) scripts/vt_guard.py signoff/$(vt_signoff.$(1)).toml \
	--allowance $(VT_GUARD_ALLOWANCE_PS) --floor $(VT_GUARD_FLOOR_PS)

# Hold guard at FF for a register that swaps, whose own hold requirement
# differs between the flavours by up to 7 ps
VT_HOLD_GUARD_PS ?= 15
VT_PLAN_GUARDS = 10 20 40 60 80
KIT_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sign-off names of the levels before and after the recovery
vt_signoff_start.veq_slice = veq_slice
vt_signoff_start.veq_adapt = veq_adapt
vt_signoff_start.veq_top = veq_top_$(ECO_VARIANT)
vt_signoff.veq_slice = veq_slice_$(VT_VARIANT)
vt_signoff.veq_adapt = veq_adapt_$(VT_VARIANT)
vt_signoff.veq_top = veq_top_$(VT_VARIANT)

# Function checks of a recovered level's configuration: the RTL and bench
# of its start, the adaptation's and the top's from the patched copy
.PHONY: $(addprefix vt-function-,$(VT_LEVELS))
vt-function-veq_top vt-function-veq_adapt: eco-source
$(addprefix vt-function-,$(VT_LEVELS)): vt-function-%:
	signoff run signoff/$(vt_signoff.$*).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(vt_signoff.$*).function

# Run a script in the setting of a level's variant
vt_script = $(call layout_script,$(1),$(2),$(3),FLOW_VARIANT=$(4) $(5))

.PHONY: $(addprefix vt-measure-,$(VT_LEVELS)) vt-start-check vt-start-check-selftest
vt-start-check:
	@$(foreach level,$(VT_LEVELS),$(call vt_start_check,$(level)) &&) true

# A start whose digest differs must fail
vt-start-check-selftest:
	@if $(MAKE) --no-print-directory vt-start-check VT_START_SHA256.veq_adapt=0 > $(TMPDIR)/vt_start_selftest.log 2>&1; then \
		cat $(TMPDIR)/vt_start_selftest.log; echo "vt-start-check-selftest: FAIL, a wrong digest passed"; exit 1; fi
	@grep "is not the recovery's start" $(TMPDIR)/vt_start_selftest.log
	@echo "vt-start-check-selftest: PASS, the wrong digest failed"

# Slack and flavour of every cell of the start, and the recovery estimate
$(addprefix vt-measure-,$(VT_LEVELS)): vt-measure-%:
	@$(call vt_start_check,$*)
	mkdir -p $(call vt_work,$*)
	@# The fast corner's session reads the constraints without the input
	@# drivers, whose library is the slow corner's
	grep -v '^set_driving_cell' $(call vt_start_results,$*)/6_final.sdc > $(call vt_work,$*)/start_hold.sdc
	$(call vt_script,$*,$(PROJECT_DIR)/flow/hooks/vt_slack.tcl,vt_measure_setup,$(vt_start.$*),CORNERS=slow \
		VT_ODB=$(call vt_start_results,$*)/6_final.odb VT_SDC=$(call vt_start_results,$*)/6_final.sdc \
		VT_SPEF=$(call vt_start_results,$*)/6_final.spef VT_TABLE=$(call vt_work,$*)/start_setup.tsv VT_PROPERTY=slack_max \
		VT_MACRO_CONES="$(VT_MACRO_CONES.$*)" VT_HOLD_NEIGHBOURS=$(or $(VT_HOLD_NEIGHBOURS.$*),0))
	$(call vt_script,$*,$(PROJECT_DIR)/flow/hooks/vt_slack.tcl,vt_measure_hold,$(vt_start.$*),CORNERS=fast \
		VT_ODB=$(call vt_start_results,$*)/6_final.odb VT_SDC=$(call vt_work,$*)/start_hold.sdc \
		VT_SPEF=$(call vt_start_results,$*)/6_final.spef VT_TABLE=$(call vt_work,$*)/start_hold.tsv VT_PROPERTY=slack_min \
		VT_MACRO_CONES="$(VT_MACRO_CONES.$*)" VT_HOLD_NEIGHBOURS=$(or $(VT_HOLD_NEIGHBOURS.$*),0))
	$(PYTHON) scripts/vt_plan.py --table $(call vt_work,$*)/start_setup.tsv --hold-table $(call vt_work,$*)/start_hold.tsv \
		--hold-guard $(VT_HOLD_GUARD_PS) --level $* --liberty-dir $(KIT_LIBERTY_DIR) \
		--guard $(VT_PLAN_GUARDS) --json $(call vt_work,$*)/start_plan.json --savings $(call vt_work,$*)/savings.tsv \
		| tee $(call vt_work,$*)/start_plan.txt

# Power of a level at one corner, on the sign-off's workload and parasitics.
# Sign-off's own figure is at TT; the same run at SS and FF gives leakage
# there. The configuration is written into the build, beside its results.
VT_POWER_CORNERS = TT SS FF
vt_power_dir = $(BUILD)/power/$(1)_$(2)
vt_power_config = $(BUILD)/power/$(1)_$(2).toml
vt_power_targets = $(foreach name,$(1),$(foreach corner,$(VT_POWER_CORNERS),vt-power-$(name)-$(corner)))

.PHONY: vt-power-start vt-power-recovered
vt-power-start: $(call vt_power_targets,$(foreach level,$(VT_LEVELS),$(vt_signoff_start.$(level))))
vt-power-recovered: $(call vt_power_targets,$(foreach level,$(VT_LEVELS),$(vt_signoff.$(level))))

vt-power-%:
	$(eval vt_name := $(firstword $(subst -, ,$*)))
	$(eval vt_corner := $(lastword $(subst -, ,$*)))
	mkdir -p $(BUILD)/power
	printf 'include = ["signoff/%s.toml"]\nname = "%s_power_%s"\n\n[power]\ncorner = "%s"\n' \
		$(vt_name) $(vt_name) $(vt_corner) $(vt_corner) > $(call vt_power_config,$(vt_name),$(vt_corner))
	signoff run $(call vt_power_config,$(vt_name),$(vt_corner)) --only power -j 2 \
		--out $(call vt_power_dir,$(vt_name),$(vt_corner)) > $(call vt_power_dir,$(vt_name),$(vt_corner)).log 2>&1; \
		status=$$?; tail -n 3 $(call vt_power_dir,$(vt_name),$(vt_corner)).log; exit $$status

# The swap on a level's routed database, then the final database, DEF,
# netlist, parasitics and GDS again. Wires and placement are untouched, so
# the start's parasitics time the swap.
vt_flow_vars.veq_top = PARTITION_VIEWS=views_$(VT_VARIANT)
vt_layout_make = $(call layout_make,$(1),FLOW_VARIANT=$(VT_VARIANT) $(vt_flow_vars.$(1)) $(2))
vt_needs.veq_top = $(foreach box,$(PARTITIONS),$(call vt_views,$(box))/$(box).lef)

.PHONY: $(addprefix vt-swap-,$(VT_LEVELS)) $(addprefix vt-views-,$(VT_LEVELS)) vt-layout
$(addprefix vt-swap-,$(VT_LEVELS)): vt-swap-%:
	@$(call vt_start_check,$*)
	@test -f $(call vt_work,$*)/start_hold.tsv -a -f $(call vt_work,$*)/savings.tsv || { echo "vt-swap-$*: no hold or savings table; run make vt-measure-$*"; exit 1; }
	@for view in $(vt_needs.$*); do test -f $$view || { echo "vt-swap-$*: missing $$view; run the partitions' recovery first"; exit 1; }; done
	mkdir -p $(call vt_results,$*)
	rm -f $(call vt_results,$*)/6_* $(call vt_results,$*)/vt_swapped.tsv
	cp $(call vt_start_results,$*)/6_final.odb $(call vt_results,$*)/6_0_start.odb
	cp $(call vt_start_results,$*)/6_final.sdc $(call vt_results,$*)/6_0_start.sdc
	cp $(call vt_start_results,$*)/scan_chains.tsv $(call vt_results,$*)/scan_chains.tsv
	guard=$$($(call vt_guard,$*)) && echo "vt-swap-$*: guard $$guard ps" && \
	$(call vt_layout_make,$*,run RUN_SCRIPT=$(PROJECT_DIR)/flow/hooks/vt_swap.tcl RUN_LOG_NAME_STEM=7_vt_swap CORNERS=slow \
		VT_SPEF=$(call vt_start_results,$*)/6_final.spef VT_GUARD_PS=$$guard VT_MACRO_CONES="$(VT_MACRO_CONES.$*)" \
		VT_HOLD_NEIGHBOURS=$(or $(VT_HOLD_NEIGHBOURS.$*),0) \
		VT_HOLD_TABLE=$(call vt_work,$*)/start_hold.tsv VT_HOLD_GUARD_PS=$(VT_HOLD_GUARD_PS) VT_SAVINGS=$(call vt_work,$*)/savings.tsv)
	@# Shift-mode setup: the start's worst, then the swaps under it go back
	echo "# shift constraints follow in the script" > $(call vt_results,$*)/7_vt_shift.sdc
	$(foreach odb,6_0_start.odb 6_1_fill.odb,$(call vt_layout_make,$*,run RUN_SCRIPT=$(PROJECT_DIR)/flow/hooks/vt_shift.tcl \
		RUN_LOG_NAME_STEM=7_vt_shift_$(basename $(odb)) CORNERS=slow VT_SHIFT_ODB=$(odb) \
		VT_SPEF=$(call vt_start_results,$*)/6_final.spef VT_SHIFT_START=$(call vt_work,$*)/start_shift_slack.txt) &&) true
	cp $(call vt_results,$*)/6_0_start.sdc $(call vt_results,$*)/6_1_fill.sdc
	cp $(call vt_results,$*)/6_1_fill.sdc $(call vt_results,$*)/6_final.sdc
	@# The report and the GDS one after the other: under a parallel make the
	@# flow would start the GDS merge before the final DEF is written
	$(call vt_layout_make,$*,do-6_report)
	$(call vt_layout_make,$*,do-gds)
	$(if $(filter $*,$(PARTITIONS)),$(PYTHON) scripts/gds_level_vias.py $(call vt_results,$*)/6_final.gds --level $*)

# Views of a recovered level, one corner a session, written beside the
# last ones and renamed into place, since the top's runs read them
$(addprefix vt-views-,$(VT_LEVELS)): vt-views-%:
	@test -f $(call vt_results,$*)/6_final.odb || { echo "vt-views-$*: no recovered layout; run make vt-swap-$*"; exit 1; }
	grep -v '^set_driving_cell' $(call vt_results,$*)/6_final.sdc > $(call vt_results,$*)/6_final_views.sdc
	new=$(call vt_views,$*).new.$$$$ && \
	$(foreach corner,$(VIEW_CORNERS),$(call vt_layout_make,$*,run RUN_SCRIPT=$(PROJECT_DIR)/flow/hooks/write_views.tcl \
		RUN_LOG_NAME_STEM=vt_views_$(corner) CORNERS=$(corner) VIEWS_DIR=$$new) &&) \
	cp $(call vt_results,$*)/6_final.gds $$new/$*.gds && $(call replace_folder,$$new,$(call vt_views,$*)) || { rm -rf $$new; exit 1; }

# Every level's recovery, the partitions first
vt-layout:
	$(MAKE) --no-print-directory -j2 vt-swap-veq_slice vt-swap-veq_adapt
	$(MAKE) --no-print-directory -j2 vt-views-veq_slice vt-views-veq_adapt
	$(MAKE) --no-print-directory vt-swap-veq_top

# Power and leakage of the levels before and after, at each corner. The
# bounds at SS are the estimate's: the slice's from the run record "Release
# 1.3 leakage recovery", the adaptation's and the top's from "Release 1.4
# scheduler order and ADC abstract" (section Estimate of each); sign-off's
# own goals judge TT.
VT_LEAKAGE_MAX_SS.veq_slice_$(VT_VARIANT) = 0.30812
VT_LEAKAGE_MAX_SS.veq_adapt_$(VT_VARIANT) = 1.06441
VT_LEAKAGE_MAX_SS.veq_top_$(VT_VARIANT) = 0.10095
# The table reads the recovered levels by default, TT from their sign-off
# runs; VT_POWER_TABLE_FROM=power reads the power runs at TT too, which
# release 1.2's levels need (vt-power-start).
VT_POWER_TABLE_NAMES ?= $(foreach level,$(VT_LEVELS),$(vt_signoff.$(level)))
VT_POWER_TABLE_FROM ?= signoff
vt_table_dir = $(if $(and $(filter TT,$(2)),$(filter signoff,$(VT_POWER_TABLE_FROM))),$(BUILD)/signoff/$(1),$(call vt_power_dir,$(1),$(2)))

.PHONY: vt-power-table vt-power-table-selftest
vt-power-table:
	$(PYTHON) scripts/vt_power_table.py --json $(BUILD)/power/table.json \
		$(foreach name,$(VT_POWER_TABLE_NAMES),$(foreach corner,$(VT_POWER_CORNERS),--run $(name) $(corner) $(call vt_table_dir,$(name),$(corner)))) \
		$(foreach level,$(VT_LEVELS),--max $(vt_signoff.$(level)) SS $(VT_LEAKAGE_MAX_SS.$(vt_signoff.$(level)))) \
		--pending checks.pending

# A run at one corner named as another, and a bound under the figure, must
# fail; the planted run is a cut-down copy of a real one
VT_POWER_CASE = tests/cases/power_table/run_ss
vt-power-table-selftest:
	@if $(PYTHON) scripts/vt_power_table.py --run veq_adapt SS $(VT_POWER_CASE) > $(TMPDIR)/vt_power_selftest.log 2>&1; then \
		echo "vt-power-table-selftest: the planted run passes as it must"; else \
		cat $(TMPDIR)/vt_power_selftest.log; echo "vt-power-table-selftest: FAIL, the planted run failed"; exit 1; fi
	@if $(PYTHON) scripts/vt_power_table.py --run veq_adapt FF $(VT_POWER_CASE) > $(TMPDIR)/vt_power_selftest.log 2>&1; then \
		echo "vt-power-table-selftest: FAIL, a run at SS passed as FF"; exit 1; fi
	@if $(PYTHON) scripts/vt_power_table.py --run veq_adapt SS $(VT_POWER_CASE) --max veq_adapt SS 0.001 >> $(TMPDIR)/vt_power_selftest.log 2>&1; then \
		echo "vt-power-table-selftest: FAIL, a bound under the figure passed"; exit 1; fi
	@grep -E "not a run at FF|FAIL veq_adapt" $(TMPDIR)/vt_power_selftest.log
	@echo "vt-power-table-selftest: PASS, both planted faults failed"

# Picture of a recovered level by flavour: swapped cells green, LVT cells
# kept red, RVT cells of the start grey, macros dark
vt_map_lefs = $(platform_lefs) $(macro_lefs.$(1))
vt_map_lefs.veq_top = $(platform_lefs) $(foreach box,$(PARTITIONS),$(call vt_views,$(box))/$(box).lef) macros/rx_adc/rx_adc.lef
.PHONY: $(addprefix vt-map-,$(VT_LEVELS))
$(addprefix vt-map-,$(VT_LEVELS)): vt-map-%:
	$(PYTHON) scripts/vt_map.py --def $(call vt_results,$*)/6_final.def --swapped $(call vt_results,$*)/vt_swapped.tsv \
		--lef $(or $(vt_map_lefs.$*),$(call vt_map_lefs,$*)) --width 1000 --out $(call vt_work,$*)/$*_vt.png
