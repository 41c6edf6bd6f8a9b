#!/bin/bash
# Slice unit bench
set -euo pipefail
cd "$(git rev-parse --show-toplevel)"

out=build/slice_rtl/unit
seed=${SEED:-1}
mkdir -p "$out"

# Add the clock gate wrapper and its cell model; CELLS can name stand-ins
cells=${CELLS:-"rtl/veq_clock_gate.sv tb/cells/ICGx2_ASAP7_75t_R.sv"}
{
  cat tests/unit/veq_slice/files.f
  for file in $cells; do echo "$file"; done
} > "$out/files.f"

# Build and run in Verilator
echo "unit bench: building in Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module veq_slice_tb \
  -Mdir "$out/obj" -o sim -f "$out/files.f" > "$out/build.log"
echo "unit bench: running in Verilator, seed $seed"
"$out/obj/sim" "+verilator+seed+$seed"

# Run in the four-state simulator when a command is given
if [ -n "${SIM:-}" ]; then
  echo "unit bench: running in the four-state simulator, seed $seed"
  $SIM -f "$out/files.f" --top veq_slice_tb --seed "$seed"
fi
