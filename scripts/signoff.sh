#!/usr/bin/env bash
# Every level from a clean build to GDS, then the whole sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
status=0

# Run one step, stopping at the first failure of a build
build() {
  echo "== $*"
  if ! "$@"; then
    echo "signoff: '$*' failed"
    [ -n "${partitions:-}" ] && wait "$partitions"
    echo "verdict make signoff: FAIL ($* failed)"
    exit 1
  fi
}

# Build the partitions, their views, then the top
make clean
for level in veq_slice veq_adapt; do
  build make synth-$level
  build make flow-$level
  build make eco-$level
  build make views-$level
done

# Sign off every level whole, each with its figures recorded. The command
# rewrites runs/signoff.csv whole, with no lock, and records only from a whole
# run, so each run holds build/signoff.lock and the levels go one after the
# other. The partitions are signed off while the top is built, and the top
# after them, since its layout check reads their runs.
jobs=${SIGNOFF_JOBS:-8}
mkdir -p build
rm -f build/verdict-*.txt
sign_off() {
  local level=$1
  local log=build/signoff-$level.log
  echo "== signoff run signoff/$level.toml -j $jobs --record, log in $log"
  flock build/signoff.lock signoff run "signoff/$level.toml" -j "$jobs" --record > "$log" 2>&1
  local code=$?

  # Only a last line of SIGNOFF PASS with exit 0 passes
  local last verdict items
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  case $last in
    "SIGNOFF PASS" | "SIGNOFF PASS "*)
      verdict="SIGNOFF PASS"
      [ "$code" -eq 0 ] || verdict="SIGNOFF PASS, but exit $code" ;;
    "SIGNOFF OPEN "* | "SIGNOFF PARTIAL "* | "SIGNOFF FAIL "* | "SIGNOFF ERROR "*)
      verdict=$(cut -d' ' -f1,2 <<< "$last")
      items=$(grep -o -E '(failed|open|not run): [^;]*' <<< "$last" | paste -s -d ';' | sed 's/;/; /g')
      [ -n "$items" ] && verdict="$verdict ($items)" ;;
    *)
      verdict="no verdict line (exit $code)" ;;
  esac
  echo "verdict $level: $verdict" > build/verdict-$level.txt
  echo "== signoff run signoff/$level.toml: $verdict"
}

# The top and its clip-flag ECO. The levels before the recovery keep their
# own make targets (eco-signoff and the partitions' configurations); this run
# signs off the recovered levels.
build make synth-veq_top
build make flow-veq_top
build make eco-veq_top
build make eco-layout

# The recovery: the starts are checked against their final DEFs, the
# partitions are swapped and their views written, then the top is swapped
# with those views. The partitions are signed off while the
# top recovers, and the top after them, since its levels check reads their
# runs.
build make vt-start-check
build make vt-measure-veq_slice vt-measure-veq_adapt vt-measure-veq_top
build make vt-swap-veq_slice vt-swap-veq_adapt
build make vt-views-veq_slice vt-views-veq_adapt
( sign_off veq_slice_vt; sign_off veq_adapt_vt ) &
partitions=$!
build make vt-swap-veq_top
build make vt-views-veq_top
wait $partitions

# Leakage at SS and FF of the recovered partitions, on the workload of their
# sign-off, one run at a time while the top is signed off, since each
# builds a gate-level simulation of about 11 GB beside the top's own; then
# the top's two, once the partitions' are done
echo "== make -k vt-power-veq_slice_vt-SS vt-power-veq_slice_vt-FF vt-power-veq_adapt_vt-SS vt-power-veq_adapt_vt-FF"
make -k vt-power-veq_slice_vt-SS vt-power-veq_slice_vt-FF vt-power-veq_adapt_vt-SS vt-power-veq_adapt_vt-FF \
  > build/power-partitions.log 2>&1 &
power=$!
sign_off veq_top_vt
wait $power
power_partitions=$?
echo "== make -j2 vt-power-veq_top_vt-SS vt-power-veq_top_vt-FF"
make -j2 vt-power-veq_top_vt-SS vt-power-veq_top_vt-FF > build/power-top.log 2>&1
power_top=$?
cat build/power-partitions.log build/power-top.log
for level in veq_slice_vt veq_adapt_vt veq_top_vt; do
  echo "== signoff run signoff/$level.toml"
  cat build/signoff-$level.log
done
verdicts=()
for level in veq_slice_vt veq_adapt_vt veq_top_vt; do
  if [ -f build/verdict-$level.txt ]; then
    verdicts+=("$(cat build/verdict-$level.txt)")
  else
    verdicts+=("verdict $level: no verdict line")
  fi
  grep -q "^verdict $level: SIGNOFF PASS$" build/verdict-$level.txt 2>/dev/null || status=1
done

# Leakage of the recovered levels at TT (their sign-off), SS and FF, and
# the bounds at SS
echo "== make vt-power-table"
if [ $power_top -eq 0 ] && [ $power_partitions -eq 0 ] && make vt-power-table; then
  verdicts+=("verdict vt-power-table: PASS")
else
  verdicts+=("verdict vt-power-table: FAIL")
  status=1
fi

# Run the project's own checks
for check in check-flat-timing check-scan check-scan-chains check-reset check-reset-netlist "check-slvt SLVT_STAGE=6_final" check-floorplan \
  check-flow check-slice-handoff "check-flat-timing FLAT_CORNER=fast"; do
  echo "== make $check TOP_VARIANT=vt PARTITION_VARIANT=vt"
  if make $check TOP_VARIANT=vt PARTITION_VARIANT=vt; then
    verdicts+=("verdict $check: PASS")
  else
    verdicts+=("verdict $check: FAIL")
    status=1
  fi
done

# Close with one verdict a level and a check
echo "== verdicts"
printf '%s\n' "${verdicts[@]}"
if [ $status -eq 0 ]; then
  echo "verdict make signoff: PASS"
else
  echo "verdict make signoff: FAIL"
fi
exit $status
