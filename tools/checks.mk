# Simulator and timer commands of the project checks

# Simulate a gate-level netlist from unknown state with the kit's cell
# models, their timing paths and checks left out:
# $(SIMULATE_NETLIST) -f FILES.f --top TB --seed N
SIMULATE_NETLIST = $(SIMULATE) -nospecify

# Run one timing script and exit: $(TIME_FLAT) SCRIPT
# The place-and-route tool reads the hierarchy's parasitics many times
# faster than the open timer, which takes the same script.
TIME_FLAT = $(TOOL_ENV) $(OPENROAD_EXE) -exit -no_splash -threads 4
