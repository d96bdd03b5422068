#!/usr/bin/env bash
# ECO bench on the base RTL
# Usage: eco/bench_base.sh TREE WORK, with TREE the base RTL and the ECO bench
set -u

tree=$1
work=$2
mkdir -p "$work"

# Clear the logs of earlier runs, which the count below would read
rm -f "$work"/test=*.log

# run every run, expecting failures
echo "running the ECO bench on the base RTL in $work"
if bash "$tree/tb/run_bench.sh" "$work"; then
  echo "FAIL: the ECO bench passed on the base RTL"
  exit 1
fi

# count the failed runs and their errors
failed=0
zero_byte=0
other=0
for log in "$work"/test=*.log; do
  grep -q "^BENCH FAIL" "$log" || continue
  failed=$((failed + 1))
  count=$(grep -c "^BENCH ERROR.*zero-byte host write" "$log")
  zero_byte=$((zero_byte + count))
  if [ "$count" -eq 0 ]; then
    echo "$(basename "$log" .log) failed without a zero-byte write"
    other=$((other + 1))
  fi
  if grep "^BENCH ERROR" "$log" | grep -v "zero-byte host write" | head -n 3 | sed "s/^/  $(basename "$log" .log): /" | grep .; then
    other=$((other + 1))
  fi
done

# Pass only when the bench failed and every error is a zero-byte write
echo "$failed runs failed, with $zero_byte zero-byte write errors and $other runs with other errors"
if [ "$failed" -gt 0 ] && [ "$zero_byte" -gt 0 ] && [ "$other" -eq 0 ]; then
  echo "PASS: the base RTL fails the ECO bench on zero-byte writes alone"
  exit 0
fi
echo "FAIL: the base RTL did not fail on zero-byte writes alone"
exit 1
