set clk_period 6.4516
set apb_period 20.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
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
# functional operation holds scan_mode low, so the internal resets follow rst_n
set_case_analysis 0 [get_ports scan_mode]
# functional operation holds scan_en low, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# pixel input
set s_axis_in [get_ports -filter "direction == input" s_axis_*]
set s_axis_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$clk_outside -max 2.6 $s_axis_in
set_input_delay {*}$clk_outside -min 0.0 $s_axis_in
set_output_delay {*}$clk_outside -max 2.6 $s_axis_out
set_output_delay {*}$clk_outside -min 0.0 $s_axis_out

# pixel output
set m_axis_in [get_ports -filter "direction == input" m_axis_*]
set m_axis_out [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$clk_outside -max 2.9 $m_axis_in
set_input_delay {*}$clk_outside -min 0.0 $m_axis_in
set_output_delay {*}$clk_outside -max 2.9 $m_axis_out
set_output_delay {*}$clk_outside -min 0.0 $m_axis_out

# apb slave
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 10.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max 10.0 $apb_out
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
set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $scan_clk_in
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_in
set_output_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $scan_clk_out
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_out
set_input_delay {*}$apb_outside -max [expr {0.25 * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max [expr {0.25 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]

# resets
# rst_n is asserted asynchronously and enters only through the core reset synchronizer,
# so it has no input delay and is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# a reset that falls at any time has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asserted asynchronously and enters only through the APB reset synchronizer,
# so it has no input delay and is bounded to one apb_pclk period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
# a reset that falls at any time has no hold relation to apb_pclk
set_false_path -hold -from [get_ports apb_presetn]

# clock crossings
# the core captures the bridge's held address and data only after a three-stage
# synchronizer has passed the request, so these paths and the request are bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# apb_pclk and clk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# The bridge loads the core's held read data only with the synchronized acknowledge, so the
# paths into its registers and the acknowledge are bounded to one apb_pclk period. The bound
# ends at register data pins, so apb_prdata, which leaves a bridge register, keeps its port budget.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to [all_registers -clock apb_pclk -data_pins]
# clk and apb_pclk are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [all_registers -clock apb_pclk -data_pins]
