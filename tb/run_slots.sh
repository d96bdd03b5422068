#!/usr/bin/env bash
# Testbench on tops with two and four slots
# Pass a build folder to use one other than build/tb/slots
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${1:-build/tb/slots}

# build and run slot_entries once for each slot count
failed=0
for slots in 2 4; do
  echo "NUM_SLOTS = $slots"
  if ! BENCH_DEFINES="+define+DTU_NUM_SLOTS=$slots" bash tb/run_bench.sh "$work/slots$slots" "+test=slot_entries"; then
    failed=$((failed + 1))
  fi
done
echo "slot counts failed: $failed"

[ "$failed" -eq 0 ]
