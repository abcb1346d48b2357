# words: output folder, then top parameters as NAME=VALUE and source files
set out [lindex $argv 0]
set parameters {}
set sources {}
foreach word [lrange $argv 1 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} {
    set sources [concat rtl/ldc_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/ldc_pkg.sv]]
}
file mkdir $out
set started [clock milliseconds]

set_thread_count 4

# slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# wires from the technology, not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# the platform's barred cells, and the pads, which no library here holds
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use -quiet {sg13g2_IOPad*}

# registers stay as written and store the value of the RTL, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n apb_presetn}

# cells keep their unit's path in the flat netlist
set_keep_hierarchy -all -across

# register names as sign-off's rtl check reads the RTL
# An unpacked array is named by one index over the whole array, with element 0 at
# the top bits as slang lays it out (horizontal_product[1][2][14] becomes
# horizontal_product[212]). Only names change, not the logic.
read_rtl -arrays registers -top colyton_ldc {*}$parameters $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# clock gates are instantiated; one whose enable is constant must stay too
set gates [get_pins -quiet -hierarchical */GCLK]
if {[llength $gates]} {
    set_dont_touch [get_cells -of_objects $gates]
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 2000 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types > $out/check_types.txt
report_self_check > $out/self_check.txt

write_netlist -flat -paths $out/colyton_ldc.v
write_register_record -flat $out/registers.tsv
file copy -force constraints/func.sdc $out/colyton_ldc.sdc

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts "synthesis took [format %.1f $seconds] s"
set log [open $out/runtime.txt w]
puts $log [format "wall_s %.1f" $seconds]
close $log
