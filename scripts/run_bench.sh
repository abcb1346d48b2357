#!/usr/bin/env bash
# usage: scripts/run_bench.sh [--four-state] [--design LIST] [--plusarg ARG]... [--run PATTERN] [-j N]
set -euo pipefail
cd "$(dirname "$0")/.."

runs=(
  "+test=identity"
  "+test=workload"
  "+test=frames"
  "+test=handshake +valid_gap_pct=30 +ready_low_pct=30 +seed=3"
  "+test=malformed"
  "+test=mapload"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=reset_both"
  "+test=crossing"
  "+test=counterexamples"
  "+test=frames +valid_gap_pct=10 +ready_low_pct=70 +seed=7"
  "+test=tall_frame"
  "+test=identity +verilator+rand+reset+2 +verilator+seed+1"
)
period_ns=6.4516

four_state=0
design_list=""
extra=()
pattern=""
parallel=4
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --design) design_list="$2"; shift ;;
    --plusarg) extra+=("$2"); shift ;;
    --run) pattern="$2"; shift ;;
    -j) parallel="$2"; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# design sources, the package first
if [ -n "$design_list" ]; then
  mapfile -t design < <(grep -v '^\s*\(#\|$\)' "$design_list")
else
  design=(rtl/ldc_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/ldc_pkg.sv ] || design+=("$file")
  done
fi
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=(tb/*.sv)

run_name() {
  local words=($1)
  local name="${words[*]#+}"
  echo "${name// /,}"
}

# a run passes on a clean exit whose last line is BENCH PASS; lines from Verilator's own runtime start with "- "
judge() {
  local log="$1" status="$2"
  [ "$status" -eq 0 ] || return 1
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || return 1
  ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '^ERROR' -e '^FATAL' "$log"
}

pending() {
  [ -f tb/pending ] && grep -q -F "run/$1" tb/pending
}

# run_one FOLDER RUN COMMAND...
run_one() {
  local folder="$1" run="$2"
  shift 2
  local name log start status
  name="$(run_name "$run")"
  log="$folder/logs/$name.log"
  start=$EPOCHREALTIME
  set +e
  # shellcheck disable=SC2086
  timeout 600 "$@" $run "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  awk -v n="$name" -v s="$status" -v a="$start" -v b="$EPOCHREALTIME" \
    'BEGIN { printf "%s %d %.1f\n", n, s, b - a }' > "$log.status"
}

report() {
  local folder="$1" failed=0 total=0
  for run in "${selected[@]}"; do
    local name status seconds verdict
    name="$(run_name "$run")"
    read -r _ status seconds < "$folder/logs/$name.log.status"
    total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { print a + b }')
    if judge "$folder/logs/$name.log" "$status"; then
      verdict=pass
    elif pending "$name"; then
      verdict=pending
    else
      verdict=FAIL
      failed=1
    fi
    printf '%-60s %-8s %6.1f s\n' "$name" "$verdict" "$seconds"
    grep -h -e '^FIGURE' -e 'BENCH FAIL' "$folder/logs/$name.log" | sed 's/^/    /' || true
  done
  printf '%-60s %-8s %6.1f s\n' "total" "" "$total"
  return $failed
}

selected=()
for run in "${runs[@]}"; do
  if [ -z "$pattern" ] || [[ "$(run_name "$run")" == *$pattern* ]]; then
    selected+=("$run")
  fi
done

# verilator
mkdir -p build/bench/logs
rm -f build/bench/logs/*
cat > build/bench/sg13g2_slgcp_1.v <<'EOF'
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

verilator --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module ldc_tb -Mdir build/bench/obj -o ldc_tb \
  "${design[@]}" build/bench/sg13g2_slgcp_1.v "${models[@]}" "${bench[@]}" \
  > build/bench/build.log 2>&1 || { tail -n 30 build/bench/build.log; exit 1; }

for run in "${selected[@]}"; do
  run_one build/bench "$run" build/bench/obj/ldc_tb &
  while [ "$(jobs -r | wc -l)" -ge "$parallel" ]; do wait -n; done
done
wait

echo "verilator"
status=0
report build/bench || status=1

# four-state simulator, with the kit's cell models
if [ "$four_state" -eq 1 ]; then
  # shellcheck source=tools/bench_four_state.sh
  source tools/bench_four_state.sh
fi

exit $status
