# Clock latency at the point that the port budgets count from, for the hand-off
# views: the arrival, with sign-off's parasitics of one corner, at each
# reference pin that sign-off's SDC of that corner gives the outside delays of
# a clock. The Liberty abstract times its arcs from the clock ports, so the
# latency that the outside logic must match is this one, not the abstract's
# longest clock path. Writes one line per clock: name, reference pin, arrival.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_abstract.odb
# sign-off's timer writes its SDC with loads in fF and no unit line, against
# the kit's pF: read at the library's unit, a 20 fF port load became 20 pF
set_cmd_units -capacitance fF
read_sdc $::env(RESULTS_DIR)/$::env(LDC_REFERENCE_SDC)
read_spef $::env(RESULTS_DIR)/7_abstract.spef

set text [read [open $::env(RESULTS_DIR)/$::env(LDC_REFERENCE_SDC)]]
set references [dict create]
foreach {match clock pin} [regexp -all -inline \
    {set_input_delay [^\n]*-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if { ![dict exists $references $clock] } {
    dict set references $clock $pin
  }
}
if { [dict size $references] == 0 } {
  utl::error FLW 971 "no input delay with a reference pin in $::env(LDC_REFERENCE_SDC)"
}
set lines {}
dict for {clock pin} $references {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if { $arrival eq "" || $arrival == "INF" || $arrival == "-INF" } {
    utl::error FLW 972 "no arrival at $pin"
  }
  lappend lines [format "%s %s %.4f" $clock $pin $arrival]
}
# written whole at the end, so that a stop on the way leaves no file
set out [open $::env(LDC_REFERENCE_OUT) w]
puts $out [join $lines "\n"]
close $out
