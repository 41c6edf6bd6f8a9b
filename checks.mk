# Project checks

CHECKS_DIR = $(BUILD)/checks
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_MODELS = macros/rx_adc/rx_adc_model.sv macros/fakeram7_64x256/fakeram7_64x256.sv \
	macros/fakeregfile_32x46/fakeregfile_32x46.sv
-include tools/checks.mk

# Final results of each level, as the router leaves them. TOP_VARIANT=clip
# checks the top after the release 1.2 ECO in place of the base top, and
# TOP_VARIANT=vt PARTITION_VARIANT=vt the levels after the release 1.3
# recovery.
FINAL_STAGE ?= 6_final
TOP_VARIANT ?= base
PARTITION_VARIANT ?= base
checked_variant = $(if $(filter veq_top,$(1)),$(TOP_VARIANT),$(PARTITION_VARIANT))
checked_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/$(call checked_variant,$(1))
final_netlist = $(call checked_results,$(1))/$(FINAL_STAGE).v
final_spef = $(call checked_results,$(1))/$(FINAL_STAGE).spef
final_def = $(call checked_results,$(1))/$(FINAL_STAGE).def
synth_netlist = $(BUILD)/$(1)/synth/$(1).v

# Kit cell models for netlist runs
$(CHECKS_DIR)/cells.v: scripts/cell_models.py
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/cell_models.py $(KIT_VERILOG) $@

# Reset from unknown state

CHECK_RESET = $(PYTHON) scripts/check_reset.py
# The recovered top keeps the ECO'd top's netlist
TOP_SYNTH_VARIANT = $(if $(filter $(VT_VARIANT),$(TOP_VARIANT)),$(ECO_VARIANT),$(TOP_VARIANT))
RESET_NETLIST.veq_top ?= $(if $(filter base,$(TOP_SYNTH_VARIANT)),$(call synth_netlist,veq_top),$(BUILD)/veq_top_$(TOP_SYNTH_VARIANT)/synth/veq_top.v)
RESET_NETLIST.veq_slice ?= $(call synth_netlist,veq_slice)
RESET_NETLIST.veq_adapt ?= $(call synth_netlist,veq_adapt)

.PHONY: check-reset check-reset-netlist check-reset-selftest
check-reset:
	$(call require,SIMULATE,a four-state simulator command)
	$(CHECK_RESET) --simulate "$(SIMULATE)" --out $(CHECKS_DIR)/reset/rtl

check-reset-netlist:
	$(call require,SIMULATE_NETLIST,a four-state simulator command for netlists)
	$(CHECK_RESET) --simulate "$(SIMULATE_NETLIST)" --out $(CHECKS_DIR)/reset/netlist --cells $(KIT_VERILOG) \
		$(foreach level,$(LEVELS),--netlist $(level)=$(RESET_NETLIST.$(level)))

check-reset-selftest:
	$(call require,SIMULATE,a four-state simulator command)
	@echo "check-reset-selftest: a synchronizer whose second stage never loads must fail"
	@if $(CHECK_RESET) --simulate "$(SIMULATE)" --out $(CHECKS_DIR)/reset/selftest \
		--replace tests/cases/reset/veq_sync.sv > $(CHECKS_DIR)/reset_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/reset_selftest.log; echo "check-reset-selftest: FAIL, the bad case passed"; exit 1; fi
	@grep -E "ERROR unknown|FAIL" $(CHECKS_DIR)/reset_selftest.log | head -n 3
	@echo "check-reset-selftest: PASS, the bad case failed"

# Threshold-voltage share

CHECK_SLVT = $(PYTHON) scripts/check_slvt.py
SLVT_STAGE ?= 3_place

.PHONY: check-slvt check-slvt-selftest
check-slvt:
	$(CHECK_SLVT) $(foreach level,$(LEVELS),--level $(level) $(call checked_results,$(level))/$(SLVT_STAGE).def)

check-slvt-selftest:
	@echo "check-slvt-selftest: a slice with half its cells SLVT must fail"
	@mkdir -p $(CHECKS_DIR)
	@if $(CHECK_SLVT) --level veq_slice tests/cases/slvt/veq_slice.v > $(CHECKS_DIR)/slvt_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/slvt_selftest.log; echo "check-slvt-selftest: FAIL, the bad case passed"; exit 1; fi
	@grep "FAIL veq_slice SLVT share" $(CHECKS_DIR)/slvt_selftest.log
	@echo "check-slvt-selftest: PASS, the bad case failed"

# Flat timing across the hierarchy, one corner a session

CHECK_FLAT_TIMING = $(PYTHON) scripts/check_flat_timing.py
FLAT_CORNER ?= slow
FLAT_NETLIST.veq_top ?= $(call final_netlist,veq_top)
FLAT_NETLIST.veq_slice ?= $(call final_netlist,veq_slice)
FLAT_NETLIST.veq_adapt ?= $(call final_netlist,veq_adapt)
FLAT_SPEF.veq_top ?= $(call final_spef,veq_top)
FLAT_SPEF.veq_slice ?= $(call final_spef,veq_slice)
FLAT_SPEF.veq_adapt ?= $(call final_spef,veq_adapt)
PLACED_DIR = $(CHECKS_DIR)/placed

# The recovery's start (the partitions' final layouts and the ECO'd top,
# timed flat in the working build before the recovery's goals were set) less
# 2 ps, and its skew across the partition ports plus 2 ps, which no later
# layout may pass
FLAT_FLOORS.slow = func:setup=1.15 func:hold=30.10 func:adc_late=106.71 func:adc_early=149.56 shift:setup=293.55 shift:hold=30.10
FLAT_CEILINGS.slow = func:boundary_skew=32.16
FLAT_FLOORS.fast = func:setup=79.99 func:hold=6.39 func:adc_late=79.99 func:adc_early=230.87 shift:setup=489.83 shift:hold=6.39
FLAT_CEILINGS.fast = func:boundary_skew=25.04

.PHONY: check-flat-timing check-flat-timing-placed check-flat-timing-selftest
check-flat-timing:
	$(call require,TIME_FLAT,a command that runs a timing script)
	$(CHECK_FLAT_TIMING) --timer "$(TIME_FLAT)" --corner $(FLAT_CORNER) --lib-dir $(KIT_LIBERTY) \
		--out $(CHECKS_DIR)/flat_timing/final --pending checks.pending \
		$(addprefix --floor ,$(FLAT_FLOORS.$(FLAT_CORNER))) $(addprefix --ceiling ,$(FLAT_CEILINGS.$(FLAT_CORNER))) \
		$(foreach level,$(LEVELS),--netlist $(level)=$(FLAT_NETLIST.$(level)) --spef $(level)=$(FLAT_SPEF.$(level)))

# Placed netlists with wires estimated from the placement and ideal clocks
check-flat-timing-placed: $(addprefix placed-netlist-,$(LEVELS))
	$(CHECK_FLAT_TIMING) --timer "$(TIME_FLAT)" --corner $(FLAT_CORNER) --lib-dir $(KIT_LIBERTY) --ideal-clocks \
		--out $(CHECKS_DIR)/flat_timing/placed \
		$(foreach level,$(LEVELS),--netlist $(level)=$(PLACED_DIR)/$(level).v --spef $(level)=$(PLACED_DIR)/$(level)_$(FLAT_CORNER).spef)

check-flat-timing-selftest:
	$(call require,TIME_FLAT,a command that runs a timing script)
	@echo "check-flat-timing-selftest: a transmit bit with two registers must fail"
	@mkdir -p $(CHECKS_DIR)
	@if $(CHECK_FLAT_TIMING) --timer "$(TIME_FLAT)" --corner slow --mode func --lib-dir $(KIT_LIBERTY) --ideal-clocks \
		--out $(CHECKS_DIR)/flat_timing/selftest \
		$(foreach level,$(LEVELS),--netlist $(level)=tests/cases/flat_timing/veq_top.v) \
		> $(CHECKS_DIR)/flat_timing_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/flat_timing_selftest.log; echo "check-flat-timing-selftest: FAIL, the bad case passed"; exit 1; fi
	@grep "FAIL func transmit" $(CHECKS_DIR)/flat_timing_selftest.log || \
		{ cat $(CHECKS_DIR)/flat_timing_selftest.log; echo "check-flat-timing-selftest: FAIL, the skipped stage was not reported"; exit 1; }
	@echo "check-flat-timing-selftest: PASS, the bad case failed"

.PHONY: $(addprefix placed-netlist-,$(LEVELS))
$(addprefix placed-netlist-,$(LEVELS)): placed-netlist-%:
	@test -f $(call results,$*)/3_place.odb || { echo "placed-netlist-$*: not placed; run make place-$*"; exit 1; }
	$(call layout_script,$*,$(PROJECT_DIR)/scripts/write_placed_netlist.tcl,checks_placed,PLACED_DIR=$(PLACED_DIR))

# Scan shift, with the reset bench's package for the ADC model

CHECK_SCAN = $(PYTHON) scripts/check_scan.py
scan_list = $(call checked_results,$(1))/scan_chains.tsv
SCAN_CHAINS ?= $(foreach offset,0 4 8 12,$(call scan_list,veq_slice)@$(offset)) $(call scan_list,veq_adapt)@16 \
	$(call scan_list,veq_top)
SCAN_NETLISTS ?= $(foreach level,$(LEVELS),$(call final_netlist,$(level)))

.PHONY: check-scan check-scan-selftest
check-scan: $(CHECKS_DIR)/cells.v
	$(call require,SIMULATE_NETLIST,a four-state simulator command for netlists)
	$(CHECK_SCAN) --simulate "$(SIMULATE_NETLIST)" $(foreach list,$(SCAN_CHAINS),--chains $(list)) --out $(CHECKS_DIR)/scan/final \
		$(foreach model,tests/reset/veq_tb_pkg.sv $(MACRO_MODELS) $(CHECKS_DIR)/cells.v,--model $(model)) \
		$(foreach netlist,$(SCAN_NETLISTS),--netlist $(netlist))

check-scan-selftest: $(CHECKS_DIR)/cells.v
	$(call require,SIMULATE_NETLIST,a four-state simulator command for netlists)
	@echo "check-scan-selftest: the stitched netlist must pass and its broken variant fail"
	$(CHECK_SCAN) --simulate "$(SIMULATE_NETLIST)" --chains tests/cases/scan/chains.txt --out $(CHECKS_DIR)/scan/selftest_good \
		--model $(CHECKS_DIR)/cells.v --netlist tests/cases/scan/stitched.v
	@if $(CHECK_SCAN) --simulate "$(SIMULATE_NETLIST)" --chains tests/cases/scan/chains.txt --out $(CHECKS_DIR)/scan/selftest_broken \
		--model $(CHECKS_DIR)/cells.v --netlist tests/cases/scan/stitched_broken.v > $(CHECKS_DIR)/scan_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/scan_selftest.log; echo "check-scan-selftest: FAIL, the broken chain passed"; exit 1; fi
	@grep -m 3 "ERROR chain 0" $(CHECKS_DIR)/scan_selftest.log
	@echo "check-scan-selftest: PASS, the broken chain failed"

.PHONY: checks-selftest
checks-selftest: check-reset-selftest check-slvt-selftest check-flat-timing-selftest check-scan-selftest \
	check-routing-layers-selftest check-scan-chains-selftest check-flat-skew-selftest check-inputs-selftest

# Routing layers of the routed levels, read from their final DEF

CHECK_ROUTING_LAYERS = $(PYTHON) scripts/check_routing_layers.py
KIT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ADC_LEF = macros/rx_adc/rx_adc.lef
ROUTED_DEF.veq_top ?= $(call final_def,veq_top)
ROUTED_DEF.veq_slice ?= $(call final_def,veq_slice)
ROUTED_DEF.veq_adapt ?= $(call final_def,veq_adapt)

.PHONY: check-routing-layers check-routing-layers-selftest
check-routing-layers:
	$(CHECK_ROUTING_LAYERS) --tech-lef $(KIT_TECH_LEF) --macro-lef $(ADC_LEF) \
		$(foreach level,$(LEVELS),--level $(level) $(ROUTED_DEF.$(level)))

check-routing-layers-selftest:
	@echo "check-routing-layers-selftest: a slice net on M7 must fail"
	@mkdir -p $(CHECKS_DIR)
	@if $(CHECK_ROUTING_LAYERS) --tech-lef $(KIT_TECH_LEF) --level veq_slice tests/cases/routing_layers/veq_slice.def \
		> $(CHECKS_DIR)/routing_layers_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/routing_layers_selftest.log; echo "check-routing-layers-selftest: FAIL, the bad case passed"; exit 1; fi
	@grep "FAIL veq_slice 3 signal shapes above M6 on 1 nets" $(CHECKS_DIR)/routing_layers_selftest.log || \
		{ cat $(CHECKS_DIR)/routing_layers_selftest.log; echo "check-routing-layers-selftest: FAIL, the M7 wire was not reported"; exit 1; }
	@echo "check-routing-layers-selftest: PASS, the bad case failed"
	@echo "check-routing-layers-selftest: top wires and a via inside the ADC below M8 must fail, a landing on its pin must pass"
	@if $(CHECK_ROUTING_LAYERS) --tech-lef $(KIT_TECH_LEF) --macro-lef $(ADC_LEF) \
		--level veq_top tests/cases/routing_layers/veq_top_adc.def > $(CHECKS_DIR)/routing_layers_adc_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/routing_layers_adc_selftest.log; echo "check-routing-layers-selftest: FAIL, the ADC case passed"; exit 1; fi
	@grep "FAIL veq_top 5 signal shapes below M8 inside u_adc on 3 nets" $(CHECKS_DIR)/routing_layers_adc_selftest.log || \
		{ cat $(CHECKS_DIR)/routing_layers_adc_selftest.log; echo "check-routing-layers-selftest: FAIL, the shapes inside the ADC were not reported"; exit 1; }
	@$(CHECK_ROUTING_LAYERS) --tech-lef $(KIT_TECH_LEF) --macro-lef $(ADC_LEF) \
		--level veq_top tests/cases/routing_layers/veq_top_adc_clean.def > $(CHECKS_DIR)/routing_layers_adc_clean.log 2>&1 || \
		{ cat $(CHECKS_DIR)/routing_layers_adc_clean.log; echo "check-routing-layers-selftest: FAIL, the landing on the ADC pin failed"; exit 1; }
	@grep "PASS, no signal shape below M8 inside u_adc" $(CHECKS_DIR)/routing_layers_adc_clean.log
	@echo "check-routing-layers-selftest: PASS, the ADC case failed and its clean variant passed"

# Scan chains traced through the routed netlists

CHECK_SCAN_CHAINS = $(PYTHON) scripts/check_scan_chains.py
SCAN_LEFS = $(platform_lefs) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(macro_lefs.veq_slice) $(macro_lefs.veq_adapt) $(PROJECT_DIR)/macros/rx_adc/rx_adc.lef

.PHONY: check-scan-chains check-scan-chains-selftest
check-scan-chains:
	$(CHECK_SCAN_CHAINS) --lef $(SCAN_LEFS) \
		$(foreach level,$(LEVELS),--level $(level) $(call final_netlist,$(level)) --chains $(level)=$(call scan_list,$(level)))

check-scan-chains-selftest:
	@echo "check-scan-chains-selftest: the planted netlists must show every fault in tests/cases/scan_chains/expected.txt"
	@mkdir -p $(CHECKS_DIR)
	@if $(CHECK_SCAN_CHAINS) --lef $(SCAN_LEFS) --level veq_slice tests/cases/scan_chains/veq_slice.v \
		--level veq_top tests/cases/scan_chains/veq_top.v > $(CHECKS_DIR)/scan_chains_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/scan_chains_selftest.log; echo "check-scan-chains-selftest: FAIL, the bad case passed"; exit 1; fi
	@grep -v '^#' tests/cases/scan_chains/expected.txt | while read -r fault; do \
		grep -F -q "FAIL $$fault" $(CHECKS_DIR)/scan_chains_selftest.log || \
		{ cat $(CHECKS_DIR)/scan_chains_selftest.log; echo "check-scan-chains-selftest: FAIL, not reported: $$fault"; exit 1; }; done
	@echo "check-scan-chains-selftest: PASS, every planted fault was reported"

# Clock skew across the partition ports, in the flat timing

.PHONY: check-flat-skew-selftest
check-flat-skew-selftest:
	$(call require,TIME_FLAT,a command that runs a timing script)
	@echo "check-flat-skew-selftest: a slice port register behind ten clock buffers must fail"
	@mkdir -p $(CHECKS_DIR)
	@if $(CHECK_FLAT_TIMING) --timer "$(TIME_FLAT)" --corner slow --mode func --lib-dir $(KIT_LIBERTY) \
		--out $(CHECKS_DIR)/flat_timing/skew_selftest \
		$(foreach level,$(LEVELS),--netlist $(level)=tests/cases/flat_timing/skew.v) \
		> $(CHECKS_DIR)/flat_skew_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/flat_skew_selftest.log; echo "check-flat-skew-selftest: FAIL, the bad case passed"; exit 1; fi
	@for fault in "FAIL func boundary skew: 2" "FAIL func port spread: 2 of 3"; do \
		grep -F "$$fault" $(CHECKS_DIR)/flat_skew_selftest.log || \
		{ cat $(CHECKS_DIR)/flat_skew_selftest.log; echo "check-flat-skew-selftest: FAIL, not reported: $$fault"; exit 1; }; done
	@echo "check-flat-skew-selftest: PASS, the bad case failed"

# Checks that cannot read their input must fail

.PHONY: check-inputs-selftest
check-inputs-selftest:
	@mkdir -p $(CHECKS_DIR)/inputs
	@echo "check-inputs-selftest: every check must fail on a missing, cut or unparsed input"
	@status=0; \
	for case in \
		"slvt-missing|$(CHECK_SLVT) --level veq_slice tests/cases/inputs/missing.def" \
		"slvt-empty|$(CHECK_SLVT) --level veq_slice tests/cases/inputs/empty.v" \
		"floorplan-no-pins|$(CHECK_FLOORPLAN) --level veq_adapt tests/cases/inputs/veq_adapt_no_pins.def tests/cases/inputs/veq_adapt_no_pins.json --lef $(platform_lefs)" \
		"floorplan-missing-lef|$(CHECK_FLOORPLAN) --level veq_adapt tests/cases/inputs/veq_adapt_no_pins.def tests/cases/inputs/veq_adapt_no_pins.json --lef tests/cases/inputs/missing.lef" \
		"routing-missing|$(CHECK_ROUTING_LAYERS) --tech-lef $(KIT_TECH_LEF) --level veq_slice tests/cases/inputs/missing.def" \
		"routing-cut|$(CHECK_ROUTING_LAYERS) --tech-lef $(KIT_TECH_LEF) --level veq_slice tests/cases/inputs/veq_slice_cut.def" \
		"scan-chains-unparsed|$(CHECK_SCAN_CHAINS) --lef $(SCAN_LEFS) --level veq_slice tests/cases/inputs/veq_slice_unparsed.v" \
		"scan-chains-empty|$(CHECK_SCAN_CHAINS) --lef $(SCAN_LEFS) --level veq_slice tests/cases/inputs/empty.v" \
		"flat-timing-missing|$(CHECK_FLAT_TIMING) --timer true --corner slow --lib-dir $(KIT_LIBERTY) --out $(CHECKS_DIR)/inputs/flat --netlist veq_top=tests/cases/inputs/missing.v" \
		; do \
		name=$${case%%|*}; command=$${case#*|}; \
		if $$command > $(CHECKS_DIR)/inputs/$$name.log 2>&1; then \
			echo "check-inputs-selftest: $$name passed, it must fail"; status=1; \
		else echo "check-inputs-selftest: $$name failed: $$(grep -m 1 -E 'FAIL|Error' $(CHECKS_DIR)/inputs/$$name.log)"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-inputs-selftest: FAIL"; exit 1; fi
	@echo "check-inputs-selftest: PASS, every check failed on its bad input"

# Bump feed points of the sign-off include against the built floorplan

POWER_SOURCES = signoff/veq_top.power.toml

.PHONY: check-power-sources check-power-sources-selftest
check-power-sources:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) flow/floorplan.py sources --plan $(call floorplan_dir,veq_top)/floorplan.json --out $(CHECKS_DIR)/veq_top.power.toml
	@if cmp -s $(CHECKS_DIR)/veq_top.power.toml $(POWER_SOURCES); then \
		echo "check-power-sources: PASS, $(POWER_SOURCES) matches the floorplan"; \
	else diff $(CHECKS_DIR)/veq_top.power.toml $(POWER_SOURCES) | head -n 10; \
		echo "check-power-sources: FAIL, $(POWER_SOURCES) differs from the floorplan; run make power-sources"; exit 1; fi

# The planted include has one feed point moved, so it must fail
check-power-sources-selftest:
	@if $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=tests/cases/power_sources/veq_top.power.toml; then \
		echo "check-power-sources-selftest: the planted include passed"; exit 1; \
	else echo "check-power-sources-selftest: the planted include failed as it must"; fi

.PHONY: power-sources
power-sources:
	$(PYTHON) flow/floorplan.py sources --plan $(call floorplan_dir,veq_top)/floorplan.json --out $(POWER_SOURCES)

# Partition supply pieces under the top's M7 straps, each with a via
.PHONY: check-pin-feeds check-pin-feeds-selftest
check-pin-feeds:
	$(PYTHON) scripts/check_power_sources.py --def $(call final_def,veq_top) \
		--lef $(call views_dir,veq_slice)/veq_slice.lef $(call views_dir,veq_adapt)/veq_adapt.lef

# The fed layout must pass, and the two planted faults must fail
check-pin-feeds-selftest:
	@cases=tests/cases/power_sources; \
	$(PYTHON) scripts/check_power_sources.py --def $$cases/fed.def --lef $$cases/partition.lef > /dev/null \
		|| { echo "check-pin-feeds-selftest: FAIL, the fed layout failed"; exit 1; }; \
	for bad in via_missing strap_moved; do \
		if $(PYTHON) scripts/check_power_sources.py --def $$cases/$$bad.def --lef $$cases/partition.lef > /dev/null; then \
			echo "check-pin-feeds-selftest: FAIL, $$bad passed"; exit 1; fi; \
		echo "check-pin-feeds-selftest: $$bad failed as it must"; \
	done
	@echo "check-pin-feeds-selftest: PASS"

# Run table: rows after the release run fill the columns their stage reached

CHECK_TABLE = $(PYTHON) scripts/check_table.py
TABLE_CASES = tests/cases/table

.PHONY: check-table check-table-selftest
check-table:
	$(CHECK_TABLE) runs/table.csv

check-table-selftest:
	@echo "check-table-selftest: the good table must pass, and the bad one and one without the release run fail"
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_TABLE) $(TABLE_CASES)/good.csv > $(CHECKS_DIR)/table_selftest_good.log 2>&1 || \
		{ cat $(CHECKS_DIR)/table_selftest_good.log; echo "check-table-selftest: FAIL, the good table failed"; exit 1; }
	@if $(CHECK_TABLE) $(TABLE_CASES)/no_start.csv > $(CHECKS_DIR)/table_selftest_start.log 2>&1; then \
		cat $(CHECKS_DIR)/table_selftest_start.log; echo "check-table-selftest: FAIL, the table without rel-3 passed"; exit 1; fi
	@if $(CHECK_TABLE) $(TABLE_CASES)/bad.csv > $(CHECKS_DIR)/table_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/table_selftest.log; echo "check-table-selftest: FAIL, the bad table passed"; exit 1; fi
	@grep -v '^#' $(TABLE_CASES)/bad.expected | while read -r fault; do \
		grep -F -q "FAIL $$fault" $(CHECKS_DIR)/table_selftest.log || \
		{ cat $(CHECKS_DIR)/table_selftest.log; echo "check-table-selftest: FAIL, not reported: $$fault"; exit 1; }; done
	@echo "check-table-selftest: PASS, every planted fault was reported"

# Ring hand-off between the slices, register to register with only buffers between

CHECK_SLICE_HANDOFF = $(PYTHON) scripts/check_slice_handoff.py
RING_NETLIST.veq_top ?= $(call final_netlist,veq_top)
RING_NETLIST.veq_slice ?= $(call final_netlist,veq_slice)
RING_LEFS = $(SCAN_LEFS) $(call views_dir,veq_slice)/veq_slice.lef $(call views_dir,veq_adapt)/veq_adapt.lef
RING_CASES = tests/cases/slice_handoff

.PHONY: check-slice-handoff check-slice-handoff-selftest
check-slice-handoff:
	$(CHECK_SLICE_HANDOFF) --lef $(RING_LEFS) --top $(RING_NETLIST.veq_top) --slice $(RING_NETLIST.veq_slice)

check-slice-handoff-selftest:
	@echo "check-slice-handoff-selftest: the planted ring must show every fault in $(RING_CASES)/expected.txt and no other"
	@mkdir -p $(CHECKS_DIR)
	@if $(CHECK_SLICE_HANDOFF) --lef $(platform_lefs) --top $(RING_CASES)/veq_top.v --slice $(RING_CASES)/veq_slice.v \
		> $(CHECKS_DIR)/slice_handoff_selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/slice_handoff_selftest.log; echo "check-slice-handoff-selftest: FAIL, the bad case passed"; exit 1; fi
	@grep -v '^#' $(RING_CASES)/expected.txt | while read -r fault; do \
		grep -F -q "FAIL $$fault" $(CHECKS_DIR)/slice_handoff_selftest.log || \
		{ cat $(CHECKS_DIR)/slice_handoff_selftest.log; echo "check-slice-handoff-selftest: FAIL, not reported: $$fault"; exit 1; }; done
	@if [ $$(grep -c "FAIL [^,]" $(CHECKS_DIR)/slice_handoff_selftest.log) -ne $$(grep -vc '^#' $(RING_CASES)/expected.txt) ]; then \
		cat $(CHECKS_DIR)/slice_handoff_selftest.log; echo "check-slice-handoff-selftest: FAIL, a clean bit was reported"; exit 1; fi
	@echo "check-slice-handoff-selftest: PASS, every planted fault was reported"
