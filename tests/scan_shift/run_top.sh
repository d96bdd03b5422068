#!/usr/bin/env bash
# Scan shift simulation of the routed top level
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/scan_shift/run_top.sh [--fault cut|swap --chain N] [--top-results DIR] [--handler-results DIR] [--work DIR]"
  exit 2
}

fail() {
  echo "scan_shift_top: FAIL $*"
  exit 1
}

# With --fault one chain is damaged in a copy of the netlist, and the run
# passes only when the check fails on that chain.
fault=
fault_chain=
build=${BUILD_DIR:-build}
top_results=$build/dtu_top/results/asap7/dtu_top/base
handler_results=$build/dtu_handler/results/asap7/dtu_handler/base
work=$build/scan_top
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=${2:-}; shift 2 ;;
    --chain) fault_chain=${2:-}; shift 2 ;;
    --top-results) top_results=${2:-}; shift 2 ;;
    --handler-results) handler_results=${2:-}; shift 2 ;;
    --work) work=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
case $fault in
  '') [ -z "$fault_chain" ] || usage ;;
  cut|swap) [[ $fault_chain =~ ^[0-9]+$ ]] || usage ;;
  *) usage ;;
esac

if [ -z "${SCAN_SIM:-}" ]; then
  echo "scan_shift_top: SCAN_SIM is not set; run 'make top-scan-shift'"
  exit 2
fi

top_netlist=$top_results/6_final.v
handler_netlist=$handler_results/6_final.v
top_stitch=$top_results/scan_chains_top.txt
handler_stitch=$handler_results/scan_chains.txt
for input in "$top_netlist" "$handler_netlist" "$top_stitch" "$handler_stitch"; do
  [ -f "$input" ] || fail "missing input $input"
done

run=$work/${fault:-good}${fault_chain:+_$fault_chain}
rm -rf "$run"
mkdir -p "$run"

# Copy the kit's cell models
cells=$work/cells
tests/scan_shift/cells.sh "$cells" || fail "the cell models could not be copied"

# Trace the chains, and damage a copy for a fault trial
trace_args=(--top-stitch-report "$top_stitch" --handler-stitch-report "$handler_stitch"
  --report "$run/chains.txt" --plusargs "$run/chains.args" --netlists "$run/netlists.f")
if [ -n "$fault" ]; then
  trace_args+=(--fault "$fault" --fault-chain "$fault_chain" --fault-dir "$run")
fi
python3 tests/scan_shift/top_chains.py "$top_netlist" "$handler_netlist" "${trace_args[@]}" \
  || fail "the chains could not be traced against the stitch reports"
chains=$(tail -n +2 "$run/chains.txt" | wc -l)
lengths=$(tail -n +2 "$run/chains.txt" | awk '{ printf "%s%s", sep, $2; sep = " " }')

# List the sources
files=$run/files.f
{
  ls "$cells"/*.v
  ls rtl/models/*.sv
  cat "$run/netlists.f"
  echo tests/scan_shift/scan_shift_top_tb.sv
} > "$files"
echo "scan_shift_top: $(wc -l < "$files") source files, netlists $(tr '\n' ' ' < "$run/netlists.f")"

# Shift
# The simulator gets a wall-clock limit, so a hung run ends as a failure.
limit=${SCAN_TIMEOUT:-1200}
log=$run/sim.log
echo "scan_shift_top: simulating with a limit of $limit s, log in $log"
start=$SECONDS
# shellcheck disable=SC2086
timeout "$limit" $SCAN_SIM -f "$files" $(cat "$run/chains.args") 2>&1 | tee "$log" | grep --line-buffered '^scan_shift:'
status=${PIPESTATUS[0]}
echo "scan_shift_top: simulator exit $status after $((SECONDS - start)) s"

# Judge the shift
full=$(grep -cE '^scan_shift: chain [0-9]+, ([0-9]+) of \1 bits checked, 0 mismatches' "$log")
summary=$(grep -E '^scan_shift: [0-9]+ chains, [0-9]+ of [0-9]+ bits checked' "$log")
bits=$(echo "$summary" | awk '{ print $4 }')
failed=$(grep -E '^scan_shift: chain [0-9]+, [0-9]+ of [0-9]+ bits checked, [0-9]+ mismatches' "$log" \
  | grep -vE ', ([0-9]+) of \1 bits checked, 0 mismatches' \
  | awk '{ sub(",", "", $3); printf "%s%s (%s of %s bits, %s mismatches)", sep, $3, $4, $6, $9; sep = ", " }')
if [ "$status" -eq 124 ]; then
  verdict="FAIL the simulation timed out after $limit s"
elif [ "$status" -eq 0 ] && grep -qx 'SCAN SHIFT PASS' "$log" && [ "$full" -eq "$chains" ] && [ "$chains" -eq 20 ]; then
  verdict="PASS $chains chains shifted in full, lengths $lengths, $bits bits compared, 0 mismatches"
elif grep -qx 'SCAN SHIFT FAIL' "$log" && [ -n "$failed" ]; then
  verdict="FAIL $((chains - full)) of $chains chains did not shift, chain $failed"
else
  grep -iE 'error|fatal' "$log" | head -n 10
  verdict="FAIL the simulation ended with exit $status and no verdict"
fi
echo "scan_shift_top: $verdict"

if [ -z "$fault" ]; then
  [[ $verdict == PASS* ]] || exit 1
  exit 0
fi

# A fault trial must end in a mismatch on the damaged chain, not in a broken run
if echo "$failed" | grep -qE "(^|, )$fault_chain \("; then
  echo "scan_shift_top: the $fault fault on chain $fault_chain was caught"
  exit 0
fi
echo "scan_shift_top: FAIL the $fault fault on chain $fault_chain was not caught"
exit 1
