#!/usr/bin/env bash
# usage: tools/eqcheck_mutants.sh MUTANT..   (from the repository root)
# gatesyn ref of the original unit against gatesyn's netlist of the mutant, both behind the
# reset synchronizer, then eqcheck in mode reset; scripts/prove_mutants.py --prepare writes the folders
set -u
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
status=0

rtl_files() {
  echo "$1/ldc_pkg.sv"
  ls "$1"/*.sv | grep -v '/ldc_pkg.sv$'
}

for folder in $(python3 scripts/prove_mutants.py --prepare "$@"); do
  [ -d "$folder/rtl" ] || continue
  check=$(dirname "$folder")/eqcheck/$(basename "$folder")
  rm -rf "$check"
  mkdir -p "$check/in"

  gatesyn ref --top mutant_top --lib "$lib" --threads 4 -o "$check/in/ref.v" --findings "$check/in/ref.findings" \
    "$folder/wrapper.sv" $(rtl_files rtl) > "$check/ref.log" 2>&1 \
    || { echo "$(basename "$folder"): gatesyn ref failed, see $check/ref.log"; status=1; continue; }

  # registers kept and of the same polarity, clock gates as instantiated
  cat > "$check/synth.tcl" <<EOF
set_thread_count 4
read_liberty $lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top mutant_top $folder/wrapper.sv $(rtl_files "$folder/rtl" | tr '\n' ' ')
set gates [get_pins -quiet -hierarchical */GCLK]
if {[llength \$gates]} {
    set_dont_touch [get_cells -of_objects \$gates]
}
synthesize -stages $check/in/stages
write_netlist -flat -paths $check/in/net.v
EOF
  gatesyn "$check/synth.tcl" > "$check/synth.log" 2>&1 \
    || { echo "$(basename "$folder"): gatesyn failed, see $check/synth.log"; status=1; continue; }

  # as tools/eqcheck/job.py: an x of the reference may take any value only where ref found one
  golden_x=free
  grep -qE '^(x|undriven|full_case|parallel_case) ' "$check/in/ref.findings" && golden_x=dont_care

  cat > "$check/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mutant_top'
verilog_design2_top: 'mutant_top'
liberty_files: ['$lib']
mode: reset
reset: {rst_in_n: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: [clk]
hints: ['in/stages']
budget_wall_s: 600
threads: 4
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF
  # eqcheck runs more workers than its threads key asks for, so it is held to four cores
  (cd "$(realpath "$check")" && taskset -c 0-3 eqcheck --config job.yaml > run.log 2>&1)
  code=$?
  echo "$(basename "$folder"): exit $code: $(grep -h -m1 'Verdict' "$check/run.log" | sed 's/.*Verdict: //')"
  [ $code -eq 0 ] || status=1
done
exit $status
