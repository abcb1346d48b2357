#!/usr/bin/env bash
# usage: scripts/check_full_frame.sh [-j N] [--floor PIXELS_PER_CYCLE]
# A full frame at the reset geometry on the RTL, whose output rate must reach the floor.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=4
floor=0.8
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs="$2"; shift ;;
    --floor) floor="$2"; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

folder=build/own/full_frame
period_ns=6.4516

fail() {
  echo "own-full-frame: FAIL $*"
  exit 1
}

mkdir -p "$folder"
rm -f "$folder/run.log"

# the case is made again whenever its generator or the model has changed
stale=0
for source in tests/gen_full_frame.py tests/gen_cases.py model/ldc_model.py; do
  [ "$folder/case/out.mem" -nt "$source" ] || stale=1
done
if [ "$stale" -eq 1 ]; then
  rm -rf "$folder/case"
  python3 tests/gen_full_frame.py --out "$folder/case" --jobs "$jobs" > "$folder/case.log" 2>&1 \
    || fail "no case, see $folder/case.log"
fi

design=(rtl/ldc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/ldc_pkg.sv ] || design+=("$file")
done
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

verilator --binary --timing -Wno-fatal -j "$jobs" -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module full_frame_tb -Mdir "$folder/obj" -o full_frame_tb \
  "${design[@]}" tb/own/clock_gates.v "${models[@]}" tb/own/full_frame_tb.sv \
  > "$folder/build.log" 2>&1 || fail "the bench did not build, see $folder/build.log"

timeout 1200 "$folder/obj/full_frame_tb" "+cases=$folder/case" "+period_ns=$period_ns" > "$folder/run.log" 2>&1
status=$?

last="$(grep -v '^- ' "$folder/run.log" | tail -n 1)"
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
    || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$folder/run.log"; then
  fail "the full frame did not pass (exit $status), see $folder/run.log"
fi

figure="$(awk '$1 == "FIGURE" && $2 == "full_frame_throughput" { print $3 }' "$folder/run.log")"
[[ "$figure" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no FIGURE full_frame_throughput in $folder/run.log"

if awk -v value="$figure" -v floor="$floor" 'BEGIN { exit !(value >= floor) }'; then
  echo "own-full-frame: PASS full_frame_throughput $figure pixels per cycle over 1920x1200 (floor $floor)"
else
  fail "full_frame_throughput $figure pixels per cycle over 1920x1200, below $floor"
fi
