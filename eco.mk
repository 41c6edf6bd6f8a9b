# Patched sources, and the functional ECO of the routed top

# The base RTL, bench and model stay as they are. The patches are applied in
# order to a copy under the build folder. The clip flags (release 1.2) change
# the top, whose patched netlist is copied into the base top's routed
# database as a layout variant of its own. The scheduler's start order
# changes the adaptation, which is synthesized and laid out from the copy.
ECO_PATCHES = eco/clip_flags.patch eco/sched_order.patch
ECO_VARIANT = clip
ECO_DIR = $(BUILD)/veq_top_$(ECO_VARIANT)
ECO_SRC = $(ECO_DIR)/src
ECO_NETLIST = $(ECO_DIR)/synth/veq_top.v
ECO_BASE = $(BUILD)/veq_top/flow/results/asap7/veq_top/base
ECO_RESULTS = $(BUILD)/veq_top/flow/results/asap7/veq_top/$(ECO_VARIANT)
ECO_CHAINS = 20 21
ECO_LEFS = $(platform_lefs) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(macro_lefs.veq_top)
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)

# A step is done again only when the content of its inputs changed
eco_stamp = $(shell cat $(1) 2>/dev/null | md5sum | cut -c1-32)
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/cells/*.sv model/*.py designs/*.json))

.PHONY: eco-image eco-source eco-synth eco-cones eco-layout eco-views eco-model eco-function eco-signoff signoff-base-top

# Patched copy of the sources
eco-source:
	@if [ "$$(cat $(ECO_SRC)/.stamp 2>/dev/null)" = "$(call eco_stamp,$(ECO_SOURCE_INPUTS))" ]; then \
		echo "eco-source: $(ECO_SRC) is up to date"; else \
	new=$(ECO_SRC).new.$$$$ && mkdir -p $$new/build && \
	cp -r rtl tb model designs $$new/ && \
	for link in macros constraints tools tests; do ln -s $(PROJECT_DIR)/$$link $$new/$$link; done && \
	for level in $(PARTITIONS); do ln -s $(BUILD)/$$level $$new/build/$$level; done && \
	$(foreach patch,$(ECO_PATCHES),patch -d $$new -p1 --no-backup-if-mismatch --forward < $(patch) &&) \
	echo "$(call eco_stamp,$(ECO_SOURCE_INPUTS))" > $$new/.stamp && \
	$(call replace_folder,$$new,$(ECO_SRC)) && \
	echo "eco-source: $(ECO_PATCHES) applied in order to a copy in $(ECO_SRC)" || { rm -rf $$new; exit 1; }; fi

# Synthesis of the patched top, with the base's script and settings, run in
# the patched copy
ECO_SYNTH_INPUTS = $(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/designs/veq_top.json tools/synth.tcl $(wildcard constraints/veq_top_*.sdc) \
	$(call synth_views,veq_top)
eco-synth: eco-source
	$(call require,SYNTH_RUN,a command taking the level as its argument)
	@if [ "$$(cat $(ECO_DIR)/synth/.stamp 2>/dev/null)" = "$(call eco_stamp,$(ECO_SYNTH_INPUTS))" ]; then \
		echo "eco-synth: $(ECO_NETLIST) is up to date"; else \
	cd $(ECO_SRC) && $(call SYNTH_RUN,veq_top) && cd $(PROJECT_DIR) && \
	new=$(ECO_DIR)/synth.new.$$$$ && cp -r $(ECO_SRC)/build/veq_top/synth $$new && \
	echo "$(call eco_stamp,$(ECO_SYNTH_INPUTS))" > $$new/.stamp && \
	$(call replace_folder,$$new,$(ECO_DIR)/synth) || { rm -rf $$new; exit 1; }; fi

# The patch for the layout: the changed registers' cones, by register name
eco-cones: eco-synth
	@test -f $(ECO_BASE)/6_final.v || { echo "eco-cones: the base top is not finished; run make flow-veq_top"; exit 1; }
	$(PYTHON) scripts/eco_cones.py --base $(call synth_netlist,veq_top) --patched $(ECO_NETLIST) \
		--routed $(ECO_BASE)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --out $(ECO_DIR)/patch.tsv --peers $(ECO_DIR)/clock_peers.txt

# The ECO stage on the base top's routed database. The patch is copied in
# and routed, then the base ECO's steps follow in their order: the clock
# branches, the repair, now held to what the patch changed, and shift-mode
# hold at the chain heads.
eco_layout_make = $(call layout_make,veq_top,FLOW_VARIANT=$(ECO_VARIANT) $(1))
eco_layout_script = $(call layout_script,veq_top,$(1),$(2),FLOW_VARIANT=$(ECO_VARIANT) $(3))
eco_finish = cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && $(call eco_layout_make,do-6_report do-gds)
eco-layout: eco-cones
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/*.changed $(ECO_RESULTS)/6_*.odb
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(call eco_layout_script,$(PROJECT_DIR)/flow/hooks/eco_patch.tcl,7_eco_patch,ECO_PATCH=$(ECO_DIR)/patch.tsv \
		ECO_CLOCK_PEERS=$(ECO_DIR)/clock_peers.txt ECO_CHAINS=$(ECO_BASE)/scan_chains.tsv ECO_CHAIN_LIST="$(ECO_CHAINS)")
	$(eco_finish)
	$(call eco_layout_script,$(PROJECT_DIR)/flow/hooks/eco_clock.tcl,7_eco_clock)
	if [ -f $(ECO_RESULTS)/7_eco_clock.changed ]; then \
		cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && $(eco_finish); fi
	$(foreach round,1 2,$(call eco_layout_script,$(PROJECT_DIR)/flow/hooks/eco_repair.tcl,7_eco_repair_$(round)) && \
		if [ -f $(ECO_RESULTS)/7_eco_repair.changed ]; then rm $(ECO_RESULTS)/7_eco_repair.changed && $(eco_finish); fi &&) true
	echo "# shift constraints follow in the script" > $(ECO_RESULTS)/7_eco_shift.sdc
	$(call eco_layout_script,$(PROJECT_DIR)/flow/hooks/eco_shift.tcl,7_eco_shift)
	if [ -f $(ECO_RESULTS)/7_eco_shift.changed ]; then \
		cp $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && $(eco_finish); fi

# Views of the ECO'd top for the hand-off package, written as the base
# top's are: one corner a session, from constraints without the drivers at
# the inputs
ECO_VIEWS = $(BUILD)/veq_top/views_$(ECO_VARIANT)
eco-views:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "eco-views: no ECO'd top; run make eco-layout"; exit 1; }
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_final_views.sdc
	new=$(ECO_VIEWS).new.$$$$ && \
	$(foreach corner,$(VIEW_CORNERS),$(call eco_layout_script,$(PROJECT_DIR)/flow/hooks/write_views.tcl,views_$(corner),CORNERS=$(corner) VIEWS_DIR=$$new) &&) \
	cp $(ECO_RESULTS)/6_final.gds $$new/veq_top.gds && $(call replace_folder,$$new,$(ECO_VIEWS)) || { rm -rf $$new; exit 1; }

# Tests of the patched reference model
eco-model: eco-source
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# Function checks of the patched design, and its whole sign-off
eco-function: eco-source
	signoff run signoff/veq_top_$(ECO_VARIANT).toml --only lock,design,bench --out $(SIGNOFF_OUT)/veq_top_$(ECO_VARIANT).function

eco-signoff: eco-source
	signoff run signoff/veq_top_$(ECO_VARIANT).toml -j $${SIGNOFF_JOBS:-8}

# The base top alone, as release 1.1 signed it off
signoff-base-top:
	signoff run signoff/veq_top.toml -j $${SIGNOFF_JOBS:-8}

# Picture of the ECO'd top
eco-image:
	@test -f $(ECO_RESULTS)/6_final.def || { echo "eco-image: no ECO'd top; run make eco-layout"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(call eco_layout_script,$(PROJECT_DIR)/flow/hooks/image.tcl,image,OPENROAD_EXE=$$(command -v $(VIEWER)) \
		IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$(ECO_RESULTS)/veq_top_$(ECO_VARIANT).png IMAGE_WIDTH=$(IMAGE_WIDTH))
