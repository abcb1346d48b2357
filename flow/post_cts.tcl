source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# timing with the built tree, port budgets at the registers' mean arrival
set ::clock_tree_built 1
source $::env(LDC_FUNC_SDC)
estimate_parasitics -placement

sram_clock_attach $::env(LDC_SRAM_CLOCK_LEAD) 0.15 $::env(REPORTS_DIR)/4_sram_clock.txt
estimate_parasitics -placement

# The tree builder balances gated branches coarsely: a filter's launch registers
# sat 0.94 ns after their capture registers. The layout tool's own step evens
# the built tree out before timing repair. It moves the registers' mean arrival
# (by 0.56 ns in run signoff-06), so the port registers are placed in the window
# after it, not before.
if { [info exists ::env(LDC_CLOCK_BALANCE_TCL)] } {
  source $::env(LDC_CLOCK_BALANCE_TCL)
}

port_clock_pull $::env(LDC_PORT_CLOCK_WINDOW) $::env(REPORTS_DIR)/4_port_clock.txt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/4_before_repair.txt

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/4_after_repair.txt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_after_repair.txt
