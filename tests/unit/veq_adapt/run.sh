#!/bin/bash
# Adaptation unit testbench runs
#
# SIM is the simulator command. It is called as
#   $SIM -f tests/unit/veq_adapt/files.f --top veq_adapt_tb +seed=N +latency=L
# from the project root and must print the bench's output.
set -u
cd "$(dirname "$0")/../../.."

if [ -z "${SIM:-}" ]; then
  echo "FAIL: SIM is not set"
  exit 1
fi

# Check that every listed source exists
missing=0
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    missing=1
  fi
done < tests/unit/veq_adapt/files.f
if [ "$missing" -ne 0 ]; then
  exit 1
fi

# Run each seed with its own capture read latency
failed=0
for run in "1 3" "2 1" "3 5" "4 9"; do
  set -- $run
  echo "run seed=$1 latency=$2"
  output=$($SIM -f tests/unit/veq_adapt/files.f --top veq_adapt_tb +seed=$1 +latency=$2 2>&1)
  echo "$output" | grep -E "^(ERROR|BENCH)" | head -20
  if ! echo "$output" | grep -q "^BENCH PASS"; then
    echo "FAIL: seed=$1 latency=$2"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
