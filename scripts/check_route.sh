#!/usr/bin/env bash
# Fails unless the detailed router's last pass left no violation.
set -euo pipefail
log="${1:?usage: check_route.sh ROUTE_LOG}"
[ -r "$log" ] || { echo "check_route: FAIL, no log $log"; exit 1; }
last=$(grep -o "Number of violations = [0-9]*" "$log" | tail -n 1 | grep -o "[0-9]*$" || true)
if [ -z "$last" ]; then
  echo "check_route: FAIL, no violation count in $log"
  exit 1
fi
if [ "$last" -ne 0 ]; then
  echo "check_route: FAIL, $last router violations"
  exit 1
fi
echo "check_route: PASS, no router violations"
