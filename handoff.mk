# Hand-off package for chip integration

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_RUN ?=

# The package carries release 1.5, every level after the threshold-voltage
# recovery. The planted packages of the check's selftest name release 1.2,
# whose layouts (the partitions' base layouts, the top with the clip-flag
# ECO, or with HANDOFF_TOP=base the base top) are described here for it;
# packages of release 1.4 and earlier are made at their own commits.
HANDOFF_RELEASE ?= 1.5
HANDOFF_TOP ?= $(ECO_VARIANT)
handoff_packed = $(HANDOFF_RELEASE)

# Layout variant of each level in each release
handoff_layout.1.2.veq_slice = base
handoff_layout.1.2.veq_adapt = base
handoff_layout.1.2.veq_top = $(HANDOFF_TOP)
handoff_layout.1.5.veq_slice = $(VT_VARIANT)
handoff_layout.1.5.veq_adapt = $(VT_VARIANT)
handoff_layout.1.5.veq_top = $(VT_VARIANT)

# Stop on a release that this commit does not build
ifneq ($(filter handoff handoff-files check-handoff,$(MAKECMDGOALS)),)
ifneq ($(HANDOFF_RELEASE),1.5)
$(error HANDOFF_RELEASE=$(HANDOFF_RELEASE): this commit packs release 1.5 only; release 1.4 is packed at commit ded4953, release 1.3 at commit 9892978)
endif
ifneq ($(filter command line environment,$(origin HANDOFF_TOP)),)
$(error HANDOFF_TOP chose the top of release 1.2, which this commit does not pack)
endif
endif

# Layout variant of each level, and from it the level's results, views and
# sign-off run. A base layout has the level's own views and run name.
handoff_variant.veq_slice = $(handoff_layout.$(handoff_packed).veq_slice)
handoff_variant.veq_adapt = $(handoff_layout.$(handoff_packed).veq_adapt)
handoff_variant.veq_top = $(handoff_layout.$(handoff_packed).veq_top)
handoff_base = $(filter base,$(handoff_variant.$(1)))
handoff_recovered = $(filter $(VT_VARIANT),$(handoff_variant.$(1)))
handoff_layouts = $(1)/flow/results/asap7/$(1)
handoff_results = $(BUILD)/$(call handoff_layouts,$(1))/$(handoff_variant.$(1))
handoff_views_dir = $(if $(call handoff_base,$(1)),$(call views_dir,$(1)),$(BUILD)/$(1)/views_$(handoff_variant.$(1)))
handoff_views_target = $(if $(call handoff_base,$(1)),views-$(1),$(if $(call handoff_recovered,$(1)),vt-views-$(1), \
	eco-views ECO_VARIANT=$(handoff_variant.$(1))))
handoff_run_name = $(1)$(if $(call handoff_base,$(1)),,_$(handoff_variant.$(1)))

# The sign-off configurations name each level's layout under build/ of the
# checkout, whatever BUILD is, and their reports list the files by that name
handoff_signed = build/$(call handoff_layouts,$(1))/$(handoff_variant.$(1))/6_final.$(2)

# Release, run, commit and top of the package: $(1) the file, $(2) the run,
# $(3) the top's variant, $(4) the release
handoff_commit = $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
handoff_top_text.base = the base top of release 1.1
handoff_top_text.$(VT_VARIANT) = the ECO'd top after the threshold-voltage recovery
handoff_top_text = $(1) ($(or $(handoff_top_text.$(1)),the top with the $(1) ECO of release 1.2))
handoff_release = printf 'item\tvalue\nrelease\t%s\nrun\t%s\ncommit\t%s\ntop\t%s\n' "$(4)" "$(2)" "$(handoff_commit)" \
	"$(call handoff_top_text,$(3))" > $(1)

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
handoff_macro_libs.veq_top = $(foreach box,$(PARTITIONS),$(call handoff_views_dir,$(box))/$(box)_$(1).lib) \
	macros/rx_adc/rx_adc_$(adc_corner.$(1)).lib

# The top is timed with the views of the partitions that the package carries
handoff_macro_lefs.veq_top = $(foreach box,$(PARTITIONS),$(call handoff_views_dir,$(box))/$(box).lef) \
	$(PROJECT_DIR)/macros/rx_adc/rx_adc.lef
handoff_lefs = $(KIT_TECH_LEF) $(platform_lefs) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(or $(handoff_macro_lefs.$(1)),$(macro_lefs.$(1)))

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

handoff_sdc_file = $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).sdc
define handoff_sdc
$(call handoff_sdc_file,$(1),$(2),$(3)): $(call handoff_results,$(1))/6_final.v $(call handoff_results,$(1))/6_final.spef \
		$(wildcard constraints/$(1)_*.sdc) scripts/handoff_sdc.py scripts/handoff_timing.tcl \
		$(foreach level,$(filter-out $(1),$(if $(filter veq_top,$(1)),$(PARTITIONS))),$(call handoff_views_dir,$(level))/$(level).lef)
	$(HANDOFF_SDC) --level $(1) --mode $(2) --corner $(3) --timer "$(HANDOFF_TIMER)" \
		--lef $(call handoff_lefs,$(1)) --liberty $(call handoff_kit_libs,$(3)) $(call handoff_macro_libs.$(1),$(3)) \
		--netlist $(call handoff_results,$(1))/6_final.v --spef $(call handoff_results,$(1))/6_final.spef \
		--sdc constraints/$(1)_$(2).sdc --work $(HANDOFF_WORK)/$(1) --out $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

handoff_level_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_file,$(1),$(mode),$(corner))))
HANDOFF_SDC_FILES = $(foreach level,$(LEVELS),$(call handoff_level_sdc,$(level)))

# Collect the views, write the tables and check the package
HANDOFF_TABLES = $(PYTHON) scripts/handoff_tables.py
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_PARTITION_COUNT.veq_slice = 4
HANDOFF_PARTITION_COUNT.veq_adapt = 1

# Leakage of each level at each corner, from its power runs of the packed
# layout; HANDOFF_NO_LEAKAGE=REASON leaves the columns out instead
HANDOFF_NO_LEAKAGE ?=
handoff_power_runs = $(foreach corner,$(VT_POWER_CORNERS),$(call vt_table_dir,$(call handoff_run_name,$(1)),$(corner)))
handoff_leakage_args = $(if $(HANDOFF_NO_LEAKAGE),--no-leakage "$(HANDOFF_NO_LEAKAGE)", \
	$(foreach level,$(LEVELS),--leakage-layout $(level) $(call handoff_signed,$(level),def) $(call handoff_results,$(level))/6_final.def \
		$(foreach corner,$(VT_POWER_CORNERS),--leakage $(level) $(corner) $(call vt_table_dir,$(call handoff_run_name,$(level)),$(corner)))))

# The package is put together beside its place, in a folder of this make
# run's own, and renamed in whole once it is complete
HANDOFF_NEW := $(HANDOFF).new.$(shell echo $$PPID)

.PHONY: handoff handoff-files handoff-power-runs
handoff: handoff-files
	$(MAKE) --no-print-directory check-handoff

# Look for the power runs first, since the package takes minutes to build
handoff-power-runs:
	@$(if $(HANDOFF_NO_LEAKAGE),true,for run in $(foreach level,$(LEVELS),$(call handoff_power_runs,$(level))); do \
		name=$${run##*/}; test -f $$run/report.json || \
		{ echo "handoff: no power run in $$run; run make vt-power-$${name%_*}-$${name##*_}"; exit 1; }; done)

# One level into the package
define handoff_level
	@echo "handoff: $(1) into $(HANDOFF)/$(1), from $(call handoff_results,$(1))"
	mkdir -p $(HANDOFF_NEW)/$(1)
	cp $(call handoff_views_dir,$(1))/$(1).lef $(call handoff_views_dir,$(1))/$(1).gds $(HANDOFF_NEW)/$(1)/
	$(foreach corner,$(VIEW_CORNERS),cp $(call handoff_views_dir,$(1))/$(1)_$(corner).lib $(HANDOFF_NEW)/$(1)/ &&) true
	cp $(call handoff_level_sdc,$(1)) $(HANDOFF_NEW)/$(1)/
	cp $(call handoff_results,$(1))/6_final.v $(HANDOFF_NEW)/$(1)/$(1).v
	cp $(call handoff_results,$(1))/6_final.spef $(HANDOFF_NEW)/$(1)/$(1).spef
	cp $(call handoff_results,$(1))/6_final.def $(HANDOFF_NEW)/$(1)/$(1).def
	cp $(call handoff_results,$(1))/scan_chains.tsv $(HANDOFF_NEW)/$(1)/$(1)_scan_chains.tsv
	$(HANDOFF_TABLES) pins --name $(1) --def $(HANDOFF_NEW)/$(1)/$(1).def --out $(HANDOFF_NEW)/$(1)/$(1)_pins.csv
	$(HANDOFF_TABLES) budgets --level $(1) --work $(HANDOFF_WORK)/$(1) --pins $(HANDOFF_NEW)/$(1)/$(1)_pins.csv \
		--signoff $(HANDOFF_SIGNOFF)/$(call handoff_run_name,$(1)) --layout $(call handoff_results,$(1))/6_final.spef \
		--run "$(HANDOFF_RUN)" --out $(HANDOFF_NEW)/$(1)/$(1)_budgets.csv

endef

handoff-files: handoff-power-runs $(foreach level,$(LEVELS),$(call handoff_views_dir,$(level))/$(level).lef) $(HANDOFF_SDC_FILES)
	$(foreach level,$(LEVELS),$(call handoff_level,$(level)))
	$(HANDOFF_TABLES) power --level veq_top --floorplan $(call floorplan_dir,veq_top)/floorplan.json \
		--power-toml $(POWER_SOURCES) --signoff $(HANDOFF_SIGNOFF) \
		$(foreach box,$(PARTITIONS),--partition $(box)=$(HANDOFF_PARTITION_COUNT.$(box))) --adc-mw 105 --adc-ma 150 \
		$(foreach level,$(LEVELS),--layout $(level)=$(call handoff_results,$(level))/6_final.spef \
			--run-name $(level)=$(call handoff_run_name,$(level))) \
		$(handoff_leakage_args) \
		--bumps $(HANDOFF_NEW)/veq_top/veq_top_bumps.csv --sources $(HANDOFF_NEW)/veq_top/veq_top_power_sources.csv \
		--out $(HANDOFF_NEW)/veq_top/veq_top_power.csv
	mkdir -p $(HANDOFF_NEW)/rx_adc/rtl
	cp macros/rx_adc/rx_adc.lef macros/rx_adc/rx_adc_ss.lib macros/rx_adc/rx_adc_tt.lib macros/rx_adc/rx_adc_ff.lib \
		macros/rx_adc/rx_adc_model.sv $(HANDOFF_NEW)/rx_adc/
	cp macros/rx_adc/rtl/rx_adc.sv $(HANDOFF_NEW)/rx_adc/rtl/
	$(HANDOFF_TABLES) pins --name rx_adc --lef macros/rx_adc/rx_adc.lef --out $(HANDOFF_NEW)/rx_adc/rx_adc_pins.csv
	cp doc/integration.rst $(HANDOFF_NEW)/README.rst
	cp doc/interface.rst $(HANDOFF_NEW)/interface.rst
	$(call handoff_release,$(HANDOFF_NEW)/release.tsv,$(or $(HANDOFF_RUN),none given),$(handoff_variant.veq_top),$(handoff_packed))
	$(call replace_folder,$(HANDOFF_NEW),$(HANDOFF))
	@echo "handoff: package of release $(handoff_packed) in $(HANDOFF), top from $(call handoff_results,veq_top)"

# Package check, and its planted cases
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py
HANDOFF_BLACK_BOXES = --black-box 'rx_adc' --black-box 'fakeram7_.*' --black-box 'fakeregfile_.*'
HANDOFF_CHECK_ARGS = $(addprefix --level ,$(LEVELS)) --top veq_top --macro rx_adc $(HANDOFF_BLACK_BOXES) --docs README.rst interface.rst

# What the package must be: $(1) the run, $(2) the folder of the sign-off
# runs, $(3) the build folder with the top's variants, $(4) the levels
handoff_release_args = --release "$(handoff_packed)" --commit "$(handoff_commit)" --run "$(1)" \
	$(foreach level,$(4),--signoff $(level)=$(2)/$(call handoff_run_name,$(level)) \
		$(foreach kind,gds def,--signed $(level)/$(level).$(kind)=$(call handoff_signed,$(level),$(kind)))) \
	$(foreach kind,gds def,--top-layout veq_top/veq_top.$(kind)=$(3)/$(call handoff_layouts,veq_top)/{variant}/6_final.$(kind))

# HANDOFF_NO_RELEASE_CHECKS=REASON leaves those out, where no sign-off run exists
HANDOFF_NO_RELEASE_CHECKS ?=
handoff_release_checks = $(if $(HANDOFF_NO_RELEASE_CHECKS),--no-release-checks "$(HANDOFF_NO_RELEASE_CHECKS)", \
	$(call handoff_release_args,$(HANDOFF_RUN),$(HANDOFF_SIGNOFF),$(BUILD),$(LEVELS)))

.PHONY: check-handoff check-handoff-selftest
check-handoff:
	$(HANDOFF_CHECK) $(HANDOFF) $(HANDOFF_CHECK_ARGS) $(if $(HANDOFF_NO_LEAKAGE),--no-leakage "$(HANDOFF_NO_LEAKAGE)") \
		$(handoff_release_checks)

# The planted package must pass, and each copy of it with one planted fault
# must fail with exactly the faults that its expected.txt names
HANDOFF_CASES = tests/cases/handoff
HANDOFF_SELFTEST = $(CHECKS_DIR)/handoff_selftest
handoff_planted = new=$(HANDOFF_SELFTEST)/$(1).new.$$$$ && cp -r $(HANDOFF_CASES)/package $$new && \
	$(PYTHON) $(HANDOFF_CASES)/write_gds.py $$new/veq_top/veq_top.gds veq_top veq_slice --black-box rx_adc && \
	$(call handoff_release,$$new/release.tsv,planted,$(handoff_variant.veq_top),$(handoff_packed)) && \
	$(if $(2),cp -r $(2)/. $$new/ && rm $$new/expected.txt &&) $(call replace_folder,$$new,$(HANDOFF_SELFTEST)/$(1))
handoff_planted_check = $(HANDOFF_CHECK) $(HANDOFF_SELFTEST)/$(1) --level veq_top --black-box rx_adc \
	$(call handoff_release_args,planted,$(HANDOFF_SELFTEST)/signoff,$(HANDOFF_SELFTEST)/build,veq_top) > $(HANDOFF_SELFTEST)/$(1).log 2>&1

# The good package's top as its layout folder and sign-off report would hold it
handoff_planted_layout = $(call handoff_layouts,veq_top)/$(handoff_variant.veq_top)
handoff_planted_signoff = build=$(HANDOFF_SELFTEST)/build.new.$$$$ && signoff=$(HANDOFF_SELFTEST)/signoff.new.$$$$ && \
	mkdir -p $$build/$(handoff_planted_layout) && \
	$(foreach kind,gds def,cp $(HANDOFF_SELFTEST)/good/veq_top/veq_top.$(kind) $$build/$(handoff_planted_layout)/6_final.$(kind) &&) \
	$(PYTHON) $(HANDOFF_CASES)/write_signoff.py $$signoff/$(call handoff_run_name,veq_top)/report.json --top veq_top \
		$(foreach kind,gds def,--input $(call handoff_signed,veq_top,$(kind))=$(HANDOFF_SELFTEST)/good/veq_top/veq_top.$(kind)) && \
	$(call replace_folder,$$build,$(HANDOFF_SELFTEST)/build) && $(call replace_folder,$$signoff,$(HANDOFF_SELFTEST)/signoff)

# The planted release.tsv files name release 1.2 and the clip top, so the
# planted package is that release whatever HANDOFF_RELEASE and HANDOFF_TOP say
check-handoff-selftest: handoff_packed = 1.2
check-handoff-selftest: handoff_variant.veq_top = clip
check-handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@echo "check-handoff-selftest: the planted package must pass, and fail with a missing or a renamed pin, a cut table," \
		"an empty file, a blank leakage figure or another commit"
	@$(call handoff_planted,good)
	@$(handoff_planted_signoff)
	@$(call handoff_planted_check,good) || { cat $(HANDOFF_SELFTEST)/good.log; echo "check-handoff-selftest: FAIL, the good package failed"; exit 1; }
	@echo "check-handoff-selftest: good package passed"
	@for fault in missing_pin renamed_pin cut_table empty_file blank_leakage other_commit; do \
		$(call handoff_planted,$$fault,$(HANDOFF_CASES)/$$fault) || exit 1; \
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
