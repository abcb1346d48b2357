#!/usr/bin/env bash
# usage: scripts/check_reset.sh [NETLIST]
# From an unknown start, both resets for their shortest legal time must leave the control
# outputs known.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-build/pnr/results/ihp-sg13g2/colyton_ldc/base/6_final.v}"
folder=build/own/reset

fail() {
  echo "own-reset: FAIL $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$folder"
rm -f "$folder/reset.log"

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${models[@]}"; do
  [ -f "$file" ] || fail "missing model $file"
done

# four-state simulator, with the kit's cell models
status=1
# shellcheck source=tools/reset_four_state.sh
source tools/reset_four_state.sh

summary="$(grep '^RESET checked' "$folder/reset.log")"
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$folder/reset.log")" = "RESET PASS" ] && [ -n "$summary" ]; then
  echo "own-reset: PASS ${summary#RESET } on $netlist"
elif [ -n "$summary" ]; then
  fail "${summary#RESET } on $netlist, see $folder/reset.log"
else
  fail "the reset run did not finish (exit $status), see $folder/reset.log"
fi
