#!/usr/bin/env bash
# Scan shift simulation of the routed handler
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/scan_shift/run.sh [--fault cut|swap] [--odb FILE] [--work DIR]"
  exit 2
}

# With --fault the chains are damaged in a copy of the netlist, and the run
# passes only when the check fails there.
fault=
build=${BUILD_DIR:-build}
odb=$build/dtu_handler/results/asap7/dtu_handler/base/6_final.odb
work=$build/scan
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=${2:-}; shift 2 ;;
    --odb) odb=${2:-}; shift 2 ;;
    --work) work=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
case $fault in
  ''|cut|swap) ;;
  *) usage ;;
esac

if [ -z "${SCAN_SIM:-}" ]; then
  echo "scan_shift: SCAN_SIM is not set; run 'make handler-scan-shift'"
  exit 2
fi
if [ ! -f "$odb" ]; then
  echo "scan_shift: no layout at $odb"
  echo "0 passed, 1 failed"
  exit 1
fi

run=$work/${fault:-good}
rm -rf "$run"
mkdir -p "$run"

# Write the routed netlist
netlist=$work/netlist/dtu_handler.v
if ! tools/write_netlist.sh "$odb" "$netlist"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Copy the kit's cell models
cells=$work/cells
if ! tests/scan_shift/cells.sh "$cells"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Trace the chains, and damage a copy for a fault trial
stitch=$(dirname "$odb")/scan_chains.txt
trace_args=(--chains 2 --report "$run/chains.txt" --plusargs "$run/chains.args")
if [ -f "$stitch" ]; then
  trace_args+=(--stitch-report "$stitch")
fi
simulated=$netlist
if [ -n "$fault" ]; then
  simulated=$run/dtu_handler_$fault.v
  trace_args+=(--fault "$fault" --fault-netlist "$simulated")
fi
if ! python3 tests/scan_shift/chains.py "$netlist" "${trace_args[@]}"; then
  echo "scan_shift: the chains could not be traced"
  echo "0 passed, 1 failed"
  exit 1
fi

# List the sources
files=$run/files.f
{
  ls "$cells"/*.v
  ls rtl/models/*.sv
  echo "$simulated"
  echo tests/scan_shift/scan_shift_tb.sv
} > "$files"
echo "scan_shift: $(wc -l < "$files") source files, netlist $simulated"

# Shift
log=$run/sim.log
echo "scan_shift: simulating, log in $log"
start=$SECONDS
# shellcheck disable=SC2086
$SCAN_SIM -f "$files" $(cat "$run/chains.args") 2>&1 | tee "$log" | grep --line-buffered '^scan_shift:'
status=${PIPESTATUS[0]}
echo "scan_shift: simulator exit $status after $((SECONDS - start)) s"

# Judge the shift
if [ "$status" -eq 0 ] && grep -qx 'SCAN SHIFT PASS' "$log"; then
  verdict=pass
elif grep -qx 'SCAN SHIFT FAIL' "$log"; then
  verdict=fail
else
  verdict=broken
  grep -iE 'error|fatal' "$log" | head -n 10
fi
echo "scan_shift: check ${verdict}"

if [ -z "$fault" ]; then
  if [ "$verdict" = pass ]; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "0 passed, 1 failed"
  exit 1
fi

# A fault trial must end in a mismatch, not in a broken run
if [ "$verdict" = fail ]; then
  echo "scan_shift: the $fault fault was caught"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "scan_shift: the $fault fault was not caught"
echo "0 passed, 1 failed"
exit 1
