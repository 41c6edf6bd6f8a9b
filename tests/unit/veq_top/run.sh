#!/bin/sh
# Top-level unit testbench
#
# Builds and runs with Verilator by default. Where SIM is set, it names a
# four-state simulator, called as $SIM -f FILES.f --top veq_top_tb. Run from
# the project's root.
set -e
bench=tests/unit/veq_top
out=build/top_rtl/unit
mkdir -p "$out"

# Run under the four-state simulator if one is given
if [ -n "$SIM" ]; then
  echo "veq_top unit bench: $SIM"
  env $SIM -f "$bench/files.f" --top veq_top_tb | tee "$out/sim.log"
  grep -q "^BENCH PASS" "$out/sim.log"
  exit $?
fi

# Build
echo "veq_top unit bench: building"
TMPDIR=${TMPDIR:-/tmp} verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module veq_top_tb \
  -f "$bench/files.f" --Mdir "$out/obj" -o veq_top_tb > "$out/build.log" 2>&1

# Run
echo "veq_top unit bench: running"
"$out/obj/veq_top_tb" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
