#!/usr/bin/env bash
# usage: scripts/check_gate_throughput.sh [--floor PIXELS_PER_CYCLE] [NETLIST]
# The bench's workload run on a gate netlist, whose sustained throughput must reach the floor.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=build/pnr/results/ihp-sg13g2/colyton_ldc/base/6_final.v
floor=0.8
while [ $# -gt 0 ]; do
  case "$1" in
    --floor) floor="$2"; shift ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) netlist="$1" ;;
  esac
  shift
done
folder=build/own/throughput
period_ns=6.4516
seed=1

fail() {
  echo "own-throughput: FAIL $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$folder"
rm -f "$folder/workload.log"

# cells from Liberty, kit memories
bash scripts/gate_models.sh "$folder" > "$folder/models.log" 2>&1 || fail "no cell models, see $folder/models.log"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --top-module ldc_tb -Mdir "$folder/obj" -o ldc_tb \
  "$folder/cells.v" tb/own/clock_gates.v "${models[@]}" "$netlist" tb/ldc_tb.sv \
  > "$folder/build.log" 2>&1 || fail "the bench did not build on $netlist, see $folder/build.log"

# a random start state, as the sign-off's gate runs use
timeout 900 "$folder/obj/ldc_tb" +test=workload "+period_ns=$period_ns" +verilator+rand+reset+2 \
  "+verilator+seed+$seed" > "$folder/workload.log" 2>&1
status=$?

last="$(grep -v '^- ' "$folder/workload.log" | tail -n 1)"
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
    || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$folder/workload.log"; then
  fail "the workload run did not pass on $netlist (exit $status), see $folder/workload.log"
fi

figure="$(awk '$1 == "FIGURE" && $2 == "sustained_throughput" { print $3 }' "$folder/workload.log")"
[[ "$figure" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no FIGURE sustained_throughput in $folder/workload.log"

if awk -v value="$figure" -v floor="$floor" 'BEGIN { exit !(value >= floor) }'; then
  echo "own-throughput: PASS sustained_throughput $figure pixels per cycle on $netlist (floor $floor)"
else
  fail "sustained_throughput $figure pixels per cycle on $netlist, below $floor"
fi
