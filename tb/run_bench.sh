#!/usr/bin/env bash
# Build the top-level testbench once and run every run
# Pass a build folder to use one other than build/tb/bench, and runs after it
# to run only those
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${1:-build/tb/bench}
mkdir -p "$work"

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=ckpt_skip"
  "+test=zero_len"
  "+test=credits_fills"
  "+test=errors"
  "+test=ahb"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
  "+test=review"
)
if [ $# -gt 1 ]; then
  runs=("${@:2}")
fi

# BENCH_FILES names another file list, BENCH_DEFINES adds Verilator options
files=${BENCH_FILES:-tb/bench.f}
read -r -a defines <<< "${BENCH_DEFINES:-}"

# build
echo "building the bench in $work from $files ${defines[*]}"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module dtu_tb "${defines[@]}" -f "$files" \
    -Mdir "$work/obj" -o dtu_tb >"$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "build failed"
  exit 1
fi

# run each entry from the project root
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/dtu_tb" $entry +period_ns=1.25 >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing report starts with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-60s %-4s %6.2f s\n' "$entry" "$verdict" "$seconds"
  grep -v '^- ' "$log" | tail -n 3 | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.1f s, %d failed\n' "$total" "$failed"

[ "$failed" -eq 0 ]
