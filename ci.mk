# Test targets

LEVEL_RESULTS = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
SIGNOFF_OUT = $(BUILD)/ci/signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Run the unit benches of the three levels
.PHONY: unit
unit:
	$(call require,SIMULATE,a four-state simulator command)
	@for bench in veq_slice veq_adapt veq_top; do \
		echo "unit bench $$bench"; \
		SIM="env $(SIMULATE)" bash tests/unit/$$bench/run.sh || exit 1; \
	done

# Testbench and function checks of one level
.PHONY: $(addprefix function-,$(LEVELS))
function-veq_adapt: eco-source
$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$*.function

# Equivalence of a level's synthesized netlist with its RTL
.PHONY: $(addprefix equiv-,$(LEVELS))
equiv-veq_adapt: eco-source
$(addprefix equiv-,$(LEVELS)): equiv-%:
	$(call require,EQUIV_RUN,an equivalence command taking the level)
	$(call EQUIV_RUN,$*)

# Constraints and taps on a placed level
.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%:
	@test -f $(call LEVEL_RESULTS,$*)/3_place.def || { echo "early-$*: not placed; run make place-$*"; exit 1; }
	signoff run signoff/$*.toml --early $(call LEVEL_RESULTS,$*)/3_place.def --out $(SIGNOFF_OUT)/$*.early

# Every continuous integration step
.PHONY: ci
ci:
	bash scripts/ci.sh

# Flow slack and router violations against the open items
LEVEL_REPORTS = $(BUILD)/$(1)/flow/reports/asap7/$(1)/base
.PHONY: check-flow check-flow-selftest
check-flow:
	$(PYTHON) scripts/check_flow.py $(foreach level,$(LEVELS),--level $(level) $(call LEVEL_REPORTS,$(level)))

# The planted case has negative slack and no open item, so it must fail
check-flow-selftest:
	@if $(PYTHON) scripts/check_flow.py --pending tests/cases/check_flow/pending \
		--level veq_slice tests/cases/check_flow/reports/veq_slice \
		--level veq_adapt tests/cases/check_flow/reports/veq_adapt; then \
		echo "check-flow-selftest: the planted case passed"; exit 1; \
	else echo "check-flow-selftest: the planted case failed as it must"; fi

# Every level to GDS from a clean build, then the whole sign-off and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
