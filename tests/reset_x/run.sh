#!/usr/bin/env bash
# Four-state reset simulation of dtu_top
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ -z "${RESET_X_SIM:-}" ]; then
  echo "reset_x: RESET_X_SIM is not set; run 'make reset-x'"
  exit 2
fi

# A patch given as the argument is a fault trial, which passes only when
# the check fails on the patched RTL.
fault=${1:-}
work=${BUILD_DIR:-build}/reset_x
rtl=rtl

# copy and patch the RTL for a fault trial
if [ -n "$fault" ]; then
  work=$work/$(basename "$fault" .patch)
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  echo "reset_x: applying $fault to a copy of the RTL in $work/rtl"
  if ! patch -s -d "$work" -p1 <"$fault"; then
    echo "reset_x: the patch did not apply"
    exit 2
  fi
  rtl=$work/rtl
fi
mkdir -p "$work"

# list the sources
files=$work/files.f
{
  echo tb/cells/ICGx2_ASAP7_75t_R.sv
  ls "$rtl"/models/*.sv "$rtl"/common/*.sv "$rtl"/handler/*.sv "$rtl"/top/*.sv
  echo tests/reset_x/reset_x_tb.sv
} >"$files"
echo "reset_x: $(wc -l <"$files") source files from $rtl"

# run from an unknown start
log=$work/sim.log
echo "reset_x: simulating, log in $log"
# shellcheck disable=SC2086
$RESET_X_SIM --top reset_x_tb -f "$files" >"$log" 2>&1
status=$?
grep '^reset_x:' "$log"

if [ "$status" -eq 0 ] && grep -qx 'RESET X PASS' "$log"; then
  verdict=pass
else
  verdict=fail
  grep -iE 'error|RESET X' "$log" | grep -v '^reset_x:' | head -n 10
fi
echo "reset_x: simulator exit $status, check ${verdict}ed"

# judge the result
if [ -z "$fault" ]; then
  if [ "$verdict" = pass ]; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "0 passed, 1 failed"
  exit 1
fi
if [ "$verdict" = fail ]; then
  echo "reset_x: the fault was caught"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "reset_x: the fault was not caught"
echo "0 passed, 1 failed"
exit 1
