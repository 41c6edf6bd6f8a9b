# Hand-off package for chip integration

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_RUN ?=

# The package carries the top as release 1.2 built it, with the clip-flag
# ECO; HANDOFF_TOP=base packs the base top of release 1.1 instead. The
# partitions are the same in both.
HANDOFF_TOP ?= $(ECO_VARIANT)
handoff_eco_top = $(and $(filter veq_top,$(1)),$(filter-out base,$(HANDOFF_TOP)))
handoff_results = $(if $(call handoff_eco_top,$(1)),$(BUILD)/veq_top/flow/results/asap7/veq_top/$(HANDOFF_TOP),$(call results,$(1)))
handoff_views_dir = $(if $(call handoff_eco_top,$(1)),$(BUILD)/veq_top/views_$(HANDOFF_TOP),$(call views_dir,$(1)))
handoff_views_target = $(if $(call handoff_eco_top,$(1)),eco-views ECO_VARIANT=$(HANDOFF_TOP),views-$(1))
handoff_run_name = $(if $(call handoff_eco_top,$(1)),veq_top_$(HANDOFF_TOP),$(1))

# Libraries of each level at one corner
kit_corner.slow = SS
kit_corner.typ = TT
kit_corner.fast = FF
adc_corner.slow = ss
adc_corner.typ = tt
adc_corner.fast = ff
kit_release.AO = 211120.lib.gz
kit_release.OA = 211120.lib.gz
kit_release.SIMPLE = 211120.lib.gz
kit_release.INVBUF = 220122.lib.gz
kit_release.SEQ = 220123.lib
handoff_kit_libs = $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT, \
	$(KIT_LIBERTY)/asap7sc7p5t_$(family)_$(flavour)_$(kit_corner.$(1))_nldm_$(kit_release.$(family))))
handoff_macro_libs.veq_slice = $(KIT_LIBERTY)/fakeram7_64x256.lib
handoff_macro_libs.veq_adapt = $(KIT_LIBERTY)/fakeregfile_32x46.lib
handoff_macro_libs.veq_top = $(foreach box,$(PARTITIONS),$(call views_dir,$(box))/$(box)_$(1).lib) \
	macros/rx_adc/rx_adc_$(adc_corner.$(1)).lib
handoff_lefs = $(KIT_TECH_LEF) $(platform_lefs) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(macro_lefs.$(1))

# Views of a level, written again only when its final layout is newer
define handoff_views
$(call handoff_views_dir,$(1))/$(1).lef: $(call handoff_results,$(1))/6_final.odb
	$$(MAKE) --no-print-directory $(call handoff_views_target,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

# Stand-alone constraints of a level, mode and corner. The project's files
# count port budgets from the mean clock arrival through the sign-off's own
# procedures, which an integrator does not have, so each file is written out
# on the final layout with those arrivals resolved, and timed again alone.
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_TIMER ?= openroad -exit -no_splash -threads 4
HANDOFF_SDC = $(PYTHON) scripts/handoff_sdc.py

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(call handoff_results,$(1))/6_final.v $(call handoff_results,$(1))/6_final.spef \
		$(wildcard constraints/$(1)_*.sdc) scripts/handoff_sdc.py scripts/handoff_timing.tcl \
		$(foreach level,$(filter-out $(1),$(if $(filter veq_top,$(1)),$(PARTITIONS))),$(call views_dir,$(level))/$(level).lef)
	$(HANDOFF_SDC) --level $(1) --mode $(2) --corner $(3) --timer "$(HANDOFF_TIMER)" \
		--lef $(call handoff_lefs,$(1)) --liberty $(call handoff_kit_libs,$(3)) $(call handoff_macro_libs.$(1),$(3)) \
		--netlist $(call handoff_results,$(1))/6_final.v --spef $(call handoff_results,$(1))/6_final.spef \
		--sdc constraints/$(1)_$(2).sdc --work $(HANDOFF_WORK)/$(1) --out $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

HANDOFF_SDC_FILES = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

# Collect the views, write the tables and check the package
HANDOFF_TABLES = $(PYTHON) scripts/handoff_tables.py
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_PARTITION_COUNT.veq_slice = 4
HANDOFF_PARTITION_COUNT.veq_adapt = 1

.PHONY: handoff handoff-files
handoff: handoff-files
	$(MAKE) --no-print-directory check-handoff

# One level into the package
define handoff_level
	@echo "handoff: $(1) into $(HANDOFF)/$(1), from $(call handoff_results,$(1))"
	mkdir -p $(HANDOFF)/$(1)
	cp $(call handoff_views_dir,$(1))/$(1).lef $(call handoff_views_dir,$(1))/$(1).gds $(HANDOFF)/$(1)/
	$(foreach corner,$(VIEW_CORNERS),cp $(call handoff_views_dir,$(1))/$(1)_$(corner).lib $(HANDOFF)/$(1)/ &&) true
	cp $(call handoff_results,$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(call handoff_results,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(call handoff_results,$(1))/6_final.def $(HANDOFF)/$(1)/$(1).def
	cp $(call handoff_results,$(1))/scan_chains.tsv $(HANDOFF)/$(1)/$(1)_scan_chains.tsv
	$(HANDOFF_TABLES) pins --name $(1) --def $(HANDOFF)/$(1)/$(1).def --out $(HANDOFF)/$(1)/$(1)_pins.csv
	$(HANDOFF_TABLES) budgets --level $(1) --work $(HANDOFF_WORK)/$(1) --pins $(HANDOFF)/$(1)/$(1)_pins.csv \
		--signoff $(HANDOFF_SIGNOFF)/$(call handoff_run_name,$(1)) --layout $(call handoff_results,$(1))/6_final.spef \
		--run "$(HANDOFF_RUN)" --out $(HANDOFF)/$(1)/$(1)_budgets.csv

endef

handoff-files: $(foreach level,$(LEVELS),$(call handoff_views_dir,$(level))/$(level).lef) $(HANDOFF_SDC_FILES)
	$(foreach level,$(LEVELS),$(call handoff_level,$(level)))
	$(HANDOFF_TABLES) power --level veq_top --floorplan $(call floorplan_dir,veq_top)/floorplan.json \
		--power-toml $(POWER_SOURCES) --signoff $(HANDOFF_SIGNOFF) \
		$(foreach box,$(PARTITIONS),--partition $(box)=$(HANDOFF_PARTITION_COUNT.$(box))) --adc-mw 105 --adc-ma 150 \
		$(foreach level,$(LEVELS),--layout $(level)=$(call handoff_results,$(level))/6_final.spef \
			--run-name $(level)=$(call handoff_run_name,$(level))) \
		--bumps $(HANDOFF)/veq_top/veq_top_bumps.csv --sources $(HANDOFF)/veq_top/veq_top_power_sources.csv \
		--out $(HANDOFF)/veq_top/veq_top_power.csv
	mkdir -p $(HANDOFF)/rx_adc/rtl
	cp macros/rx_adc/rx_adc.lef macros/rx_adc/rx_adc_ss.lib macros/rx_adc/rx_adc_tt.lib macros/rx_adc/rx_adc_ff.lib \
		macros/rx_adc/rx_adc_model.sv $(HANDOFF)/rx_adc/
	cp macros/rx_adc/rtl/rx_adc.sv $(HANDOFF)/rx_adc/rtl/
	$(HANDOFF_TABLES) pins --name rx_adc --lef macros/rx_adc/rx_adc.lef --out $(HANDOFF)/rx_adc/rx_adc_pins.csv
	cp doc/integration.rst $(HANDOFF)/README.rst
	cp doc/interface.rst $(HANDOFF)/interface.rst
	printf 'item\tvalue\nrun\t%s\ncommit\t%s\ntop\t%s\n' "$(or $(HANDOFF_RUN),none given)" \
		"$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
		"$(if $(filter base,$(HANDOFF_TOP)),base top of release 1.1,top with the $(HANDOFF_TOP) ECO of release 1.2)" > $(HANDOFF)/release.tsv
	@echo "handoff: package in $(HANDOFF), top from $(call handoff_results,veq_top)"

# Package check, and its planted cases
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py
HANDOFF_BLACK_BOXES = --black-box 'rx_adc' --black-box 'fakeram7_.*' --black-box 'fakeregfile_.*'
HANDOFF_CHECK_ARGS = $(addprefix --level ,$(LEVELS)) --top veq_top --macro rx_adc $(HANDOFF_BLACK_BOXES) --docs README.rst interface.rst

.PHONY: check-handoff check-handoff-selftest
check-handoff:
	$(HANDOFF_CHECK) $(HANDOFF) $(HANDOFF_CHECK_ARGS)

# The planted package must pass, and each copy of it with one planted fault
# must fail with exactly the faults that its expected.txt names
HANDOFF_CASES = tests/cases/handoff
HANDOFF_SELFTEST = $(CHECKS_DIR)/handoff_selftest
handoff_planted = rm -rf $(HANDOFF_SELFTEST)/$(1) && cp -r $(HANDOFF_CASES)/package $(HANDOFF_SELFTEST)/$(1) && \
	$(PYTHON) $(HANDOFF_CASES)/write_gds.py $(HANDOFF_SELFTEST)/$(1)/veq_top/veq_top.gds veq_top veq_slice --black-box rx_adc
handoff_planted_check = $(HANDOFF_CHECK) $(HANDOFF_SELFTEST)/$(1) --level veq_top --black-box rx_adc > $(HANDOFF_SELFTEST)/$(1).log 2>&1

check-handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@echo "check-handoff-selftest: the planted package must pass, and fail with a missing or a renamed pin, a cut table or an empty file"
	@$(call handoff_planted,good)
	@$(call handoff_planted_check,good) || { cat $(HANDOFF_SELFTEST)/good.log; echo "check-handoff-selftest: FAIL, the good package failed"; exit 1; }
	@echo "check-handoff-selftest: good package passed"
	@for fault in missing_pin renamed_pin cut_table empty_file; do \
		$(call handoff_planted,$$fault) && cp -r $(HANDOFF_CASES)/$$fault/veq_top $(HANDOFF_SELFTEST)/$$fault/ || exit 1; \
		if $(call handoff_planted_check,$$fault); then \
			cat $(HANDOFF_SELFTEST)/$$fault.log; echo "check-handoff-selftest: FAIL, $$fault passed"; exit 1; fi; \
		grep -v '^#' $(HANDOFF_CASES)/$$fault/expected.txt | while read -r line; do \
			grep -F -q "FAIL $$line" $(HANDOFF_SELFTEST)/$$fault.log || \
			{ cat $(HANDOFF_SELFTEST)/$$fault.log; echo "check-handoff-selftest: FAIL, $$fault did not report: $$line"; exit 1; }; \
		done || exit 1; \
		if [ $$(grep -c '^handoff-check: FAIL ' $(HANDOFF_SELFTEST)/$$fault.log) -ne $$(grep -vc '^#' $(HANDOFF_CASES)/$$fault/expected.txt) ]; then \
			cat $(HANDOFF_SELFTEST)/$$fault.log; echo "check-handoff-selftest: FAIL, $$fault reported more than its planted fault"; exit 1; fi; \
		grep '^handoff-check: FAIL ' $(HANDOFF_SELFTEST)/$$fault.log; \
		echo "check-handoff-selftest: $$fault failed as it must"; \
	done
	@echo "check-handoff-selftest: PASS, every planted fault was reported"
