#!/usr/bin/env bash
# usage: scripts/count_stalls.sh [-j N]
# Runs every bench run with a counter bound into the cache control, and prints for each run
# the cycles in which a forced write stalled the window. A run without BENCH PASS, or
# without the counter's line, fails the script.
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=4
if [ "${1:-}" = "-j" ]; then
  jobs="$2"
fi

mkdir -p build/stalls
list=build/stalls/design.txt
{
  echo rtl/ldc_pkg.sv
  for file in rtl/*.sv; do
    [ "$file" = rtl/ldc_pkg.sv ] || echo "$file"
  done
  echo tests/probes/ldc_stall_count.sv
} > "$list"

# The counter prints after BENCH PASS, so the bench script's verdicts are read here instead.
bash scripts/run_bench.sh --design "$list" -j "$jobs" > build/stalls/bench.txt 2>&1 || true

status=0
total=0
count=0
for log in build/bench/logs/*.log; do
  name="$(basename "$log" .log)"
  line="$(grep -h '^STALL COUNT' "$log" || true)"
  if ! grep -q '^BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" || [ -z "$line" ]; then
    echo "$name: no clean bench pass with a stall count"
    status=1
    continue
  fi
  stalls="$(echo "$line" | awk '{print $3}')"
  printf '%-60s %s\n' "$name" "${line#STALL COUNT }"
  total=$((total + stalls))
  count=$((count + 1))
done
[ "$count" -gt 0 ] || { echo "no bench run found"; exit 1; }
echo "runs $count, stall cycles $total"
exit $status
