#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci/status
mkdir -p build/ci/status

# Run one named step, keeping its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo passed > build/ci/status/$name
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo failed > build/ci/status/$name
    echo "   $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Model, lock and unit benches
step model python3 -m pytest -q model
step lock signoff lock
step unit make unit

# Run table
step check-table make check-table
step check-table-selftest make check-table-selftest

# The patched model and sources
step eco-model make eco-model
step eco-source make eco-source

# Testbench, coverage and mutants of each level, and the design and bench
# checks of the ECO'd top and of the recovered levels' configurations, one
# at a time beside the builds: three bench builds beside the layouts ran the
# machine out of memory, two of them of the patched bench
(
  for target in function-veq_slice function-veq_top vt-function-veq_slice function-veq_adapt \
    vt-function-veq_adapt eco-function vt-function-veq_top; do
    step $target make $target
  done
) &

# Synthesis and equivalence of the partitions
step synth-veq_slice make synth-veq_slice
step synth-veq_adapt make synth-veq_adapt
step equiv-veq_slice make equiv-veq_slice
step equiv-veq_adapt make equiv-veq_adapt

# Partition layouts, side by side
layouts=()
for level in veq_slice veq_adapt; do
  step flow-$level make flow-$level &
  layouts+=($!)
done
wait "${layouts[@]}"
step views-veq_slice make views-veq_slice
step views-veq_adapt make views-veq_adapt

# Top synthesis, equivalence and layout
step synth-veq_top make synth-veq_top
step equiv-veq_top make equiv-veq_top
step flow-veq_top make flow-veq_top

# The clip-flag ECO stage on the routed top
step eco-layout make eco-layout
step check-scan-chains-eco make check-scan-chains TOP_VARIANT=clip
step check-power-sources make check-power-sources
step check-power-sources-selftest make check-power-sources-selftest
step check-pin-feeds make check-pin-feeds
step check-pin-feeds-selftest make check-pin-feeds-selftest
step check-slice-handoff make check-slice-handoff
step check-slice-handoff-selftest make check-slice-handoff-selftest

# The recovery of every level, the partitions first, from the final
# layouts that the start check holds
step vt-start-check make vt-start-check
step vt-start-check-selftest make vt-start-check-selftest
step vt-power-table-selftest make vt-power-table-selftest
measures=()
for level in veq_slice veq_adapt veq_top; do
  step vt-measure-$level make vt-measure-$level &
  measures+=($!)
done
wait "${measures[@]}"
step vt-layout make vt-layout
step vt-views-veq_top make vt-views-veq_top
step check-scan-chains-vt make check-scan-chains TOP_VARIANT=vt PARTITION_VARIANT=vt
step check-flat-timing-vt-slow make check-flat-timing FLAT_CORNER=slow TOP_VARIANT=vt PARTITION_VARIANT=vt
step check-flat-timing-vt-fast make check-flat-timing FLAT_CORNER=fast TOP_VARIANT=vt PARTITION_VARIANT=vt

# Integration package and its check. CI makes no sign-off run and no power
# runs, so the release checks and the leakage columns are left out, each
# with a line in the log; the selftest still runs the release checks.
step handoff make -j4 handoff HANDOFF_RUN=ci \
  HANDOFF_NO_RELEASE_CHECKS="CI makes no sign-off run to compare the package with" \
  HANDOFF_NO_LEAKAGE="CI makes no power runs"
step check-handoff-selftest make check-handoff-selftest

# Constraints and taps on every placed level, side by side
earlies=()
for level in veq_slice veq_adapt veq_top; do
  step early-$level make early-$level &
  earlies+=($!)
done
wait "${earlies[@]}"

# Own checks on the built levels
step check-slvt make check-slvt SLVT_STAGE=6_final
step check-reset make check-reset
step check-scan make check-scan
step check-scan-chains make check-scan-chains
step check-routing-layers make check-routing-layers
step check-flat-timing-slow make check-flat-timing FLAT_CORNER=slow
step check-flat-timing-fast make check-flat-timing FLAT_CORNER=fast
step checks-selftest make checks-selftest

# Floorplan targets and the flow's own figures
step check-floorplan make check-floorplan
step check-floorplan-selftest make check-floorplan-selftest
step check-flow make check-flow
step check-flow-selftest make check-flow-selftest

# Let the function checks finish
wait

# Count the steps
passed=$(grep -l passed build/ci/status/* | wc -l)
failed=$(grep -l failed build/ci/status/* | wc -l)
echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: $(grep -l failed build/ci/status/* | xargs -n1 basename | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
