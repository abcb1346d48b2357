set shift_period 40.0
set port_budget [expr {0.25 * $shift_period}]

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan shift holds scan_mode high, so every internal reset is held inactive
set_case_analysis 1 [get_ports scan_mode]
# scan shift holds scan_en high, so every flip-flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# pixel ports
set pixel_in [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set pixel_out [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$clk_outside -max $port_budget $pixel_in
set_input_delay {*}$clk_outside -min 0.0 $pixel_in
set_output_delay {*}$clk_outside -max $port_budget $pixel_out
set_output_delay {*}$clk_outside -min 0.0 $pixel_out

# apb slave
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max $port_budget $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max $port_budget $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# scan ports, chain 15 on apb_pclk
set scan_clk_in {scan_en scan_mode}
set scan_clk_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_clk_in "scan_in\[$chain\]"
    lappend scan_clk_out "scan_out\[$chain\]"
}
set scan_clk_in [get_ports $scan_clk_in]
set scan_clk_out [get_ports $scan_clk_out]
set_input_delay {*}$clk_outside -max $port_budget $scan_clk_in
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_in
set_output_delay {*}$clk_outside -max $port_budget $scan_clk_out
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_out
set_input_delay {*}$apb_outside -max $port_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $port_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]

# resets
# rst_n is asserted asynchronously and enters only through the core reset synchronizer,
# so it has no input delay and is bounded to one clk period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# a reset that falls at any time has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asserted asynchronously and enters only through the APB reset synchronizer,
# so it has no input delay and is bounded to one apb_pclk period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports apb_presetn]
# a reset that falls at any time has no hold relation to apb_pclk
set_false_path -hold -from [get_ports apb_presetn]

# clock crossings
# the scan chains keep to one clock each, and the functional crossings between the two
# domains are bounded to one shift period as in functional operation
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# the tester drives clk and apb_pclk separately, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# the functional crossings from clk into the bridge's registers are bounded to one shift
# period, and apb_prdata keeps its port budget
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [all_registers -clock apb_pclk -data_pins]
# the tester drives clk and apb_pclk separately, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [all_registers -clock apb_pclk -data_pins]
