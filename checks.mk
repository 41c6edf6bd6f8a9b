# Project checks

CHECKS_DIR = $(BUILD)/checks
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_MODELS = macros/rx_adc/rx_adc_model.sv macros/fakeram7_64x256/fakeram7_64x256.sv \
	macros/fakeregfile_32x46/fakeregfile_32x46.sv
-include tools/checks.mk

# Final results of each level, as the router leaves them
FINAL_STAGE ?= 6_final
final_netlist = $(call results,$(1))/$(FINAL_STAGE).v
final_spef = $(call results,$(1))/$(FINAL_STAGE).spef
final_def = $(call results,$(1))/$(FINAL_STAGE).def
synth_netlist = $(BUILD)/$(1)/synth/$(1).v

# Kit cell models for netlist runs
$(CHECKS_DIR)/cells.v: scripts/cell_models.py
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/cell_models.py $(KIT_VERILOG) $@

# Reset from unknown state

CHECK_RESET = $(PYTHON) scripts/check_reset.py
RESET_NETLIST.veq_top ?= $(call synth_netlist,veq_top)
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
	$(CHECK_SLVT) $(foreach level,$(LEVELS),--level $(level) $(call results,$(level))/$(SLVT_STAGE).def)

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

.PHONY: check-flat-timing check-flat-timing-placed check-flat-timing-selftest
check-flat-timing:
	$(call require,TIME_FLAT,a command that runs a timing script)
	$(CHECK_FLAT_TIMING) --timer "$(TIME_FLAT)" --corner $(FLAT_CORNER) --lib-dir $(KIT_LIBERTY) \
		--out $(CHECKS_DIR)/flat_timing/final \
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
scan_list = $(call results,$(1))/scan_chains.tsv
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
checks-selftest: check-reset-selftest check-slvt-selftest check-flat-timing-selftest check-scan-selftest
