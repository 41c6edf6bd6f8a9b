#!/usr/bin/env bash
# Every level from a clean build to GDS, then the whole sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
status=0

# Run one step, stopping at the first failure of a build
build() {
  echo "== $*"
  "$@" || { echo "signoff: '$*' failed"; exit 1; }
}

# Build the partitions, their views, then the top
make clean
for level in veq_slice veq_adapt; do
  build make synth-$level
  build make flow-$level
  build make eco-$level
  build make views-$level
done
build make synth-veq_top
build make flow-veq_top
build make eco-veq_top

# Sign off the partitions side by side, then the top, keeping the figures.
# The top's check of the partitions' layouts reads their runs.
jobs=${SIGNOFF_JOBS:-8}
pids=()
for level in veq_slice veq_adapt; do
  echo "== signoff run signoff/$level.toml -j $jobs --record, log in build/signoff-$level.log"
  signoff run signoff/$level.toml -j "$jobs" --record > build/signoff-$level.log 2>&1 &
  pids+=($!)
done
for index in 0 1; do
  wait "${pids[$index]}" || status=1
done
for level in veq_slice veq_adapt; do
  echo "== signoff run signoff/$level.toml"
  cat build/signoff-$level.log
done
echo "== signoff run signoff/veq_top.toml -j $jobs --record"
signoff run signoff/veq_top.toml -j "$jobs" --record || status=1

# Run the project's own checks
for check in check-flat-timing check-scan check-reset check-reset-netlist check-slvt check-floorplan check-flow; do
  echo "== make $check"
  make $check || status=1
done
make check-flat-timing FLAT_CORNER=fast || status=1
exit $status
