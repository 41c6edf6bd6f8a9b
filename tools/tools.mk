# Synthesis, simulation and equivalence commands

TOOL_ENV = TMPDIR=/tmp

# Synthesize one level: $(SYNTHESIZE) LEVEL [LIBERTY ...]
# Writes build/LEVEL/synth/LEVEL.v, its stages and reports. The Liberty files
# named after the level are read last.
SYNTHESIZE = $(TOOL_ENV) gatesyn tools/synth.tcl

# Synthesize a level, the top with the partitions' slow views once they exist
SYNTH_BOXES.veq_top = veq_slice veq_adapt
synth_views = $(wildcard $(foreach box,$(SYNTH_BOXES.$(1)),build/$(box)/views/$(box)_slow.lib))
# A level that names a design description in SYNTH_DESIGN.LEVEL is built from it
design_env = $(if $(SYNTH_DESIGN.$(2)),$(1)=$(SYNTH_DESIGN.$(2)) )
SYNTH_RUN = $(call design_env,SYNTH_DESIGN,$(1))$(SYNTHESIZE) $(1) $(call synth_views,$(1))

# Prove a level's synthesized netlist equal to its RTL: $(PROVE_EQUAL) LEVEL
# Exits 0 only when the two are proved equal.
PROVE_EQUAL = $(TOOL_ENV) python3 tools/equiv/prove.py
EQUIV_RUN = $(call design_env,EQUIV_DESIGN,$(1))$(PROVE_EQUAL) $(1)

# Simulate a testbench in four states: $(SIMULATE) -f FILES.f --top TB --seed N
SIMULATE = $(TOOL_ENV) poppy sim

# Build a testbench with Verilator's options: $(SIMULATE_TWO_STATE) OPTIONS
SIMULATE_TWO_STATE = $(TOOL_ENV) poppy verilate
