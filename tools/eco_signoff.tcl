# Timing ECO on sign-off's own extraction of the routed layout.
#
# The routed design of the variant LDC_ECO_FROM is timed with the parasitics that
# sign-off extracted from it (one SPEF file for each corner, in LDC_ECO_RC), so
# that the repair sees the maximum-RC wires of the slow corner and the minimum-RC
# wires of the fast one. Unchanged cells keep their place and their nets their
# wires; new, resized and moved cells are legalized, and every net that they
# reach or whose pins changed is routed again. Hold is repaired only where an
# end misses its margin. The result is this variant's
# 6_1_fill.odb, from which the flow's final report and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(LDC_ECO_FROM)/6_final.odb ../$::env(LDC_ECO_FROM)/6_final.sdc
source [file join [file dirname $::env(POST_CTS_TCL)] sram_clock.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] port_clock.tcl]

proc eco_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set files [glob -nocomplain [file join $::env(LDC_ECO_RC) ${corner}_*.spef]]
    if { [llength $files] != 1 } {
      utl::error FLW 961 "no single sign-off SPEF file for corner $corner in $::env(LDC_ECO_RC): $files"
    }
    read_spef -corner $corner [lindex $files 0]
  }
}

# The port-register pull of the tree stage hangs a register on an upper net of
# the tree, whose driver can sit far from it: in run signoff-11 a buf_2 drove a
# register 420 um away at 161 ps of slew, over the limit of 150 ps at the
# typical corner (0.268 ns at the slow corner here), and in run signoff-12 clock
# gates drove registers 600 um away. The driver of each clock pin over the
# margin at the slow corner is sized up while it is a buffer or an inverter,
# and a pin still over it gets a buffer of its own beside the driver. Clock
# nets are not in eco_state, so those of a changed driver are listed for
# routing again.
set ::eco_clock_nets {}

proc eco_clock_slew {margin out} {
  set block [ord::get_db_block]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $margin } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set before [get_property $cell ref_name]
    foreach size {4 8 16} {
      if { [get_property $pin slew_max] <= $margin } {
        break
      }
      if { [regexp {^sg13g2_(buf|inv)_([0-9]+)$} [get_property $cell ref_name] -> kind current] && $current < $size } {
        replace_cell $cell sg13g2_${kind}_$size
      }
    }
    set action "[get_full_name $cell] $before to [get_property $cell ref_name]"
    if { [get_property $pin slew_max] > $margin } {
      set origin [[$block findInst [get_full_name $cell]] getLocation]
      set units [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name eco_clock_buffer \
        -net_name eco_clock_net -location [list [expr { [lindex $origin 0] / double($units) }] \
        [expr { [lindex $origin 1] / double($units) }]]]
      set action "buffer [get_full_name $buffer] after [get_full_name $cell]"
      lappend ::eco_clock_nets [get_full_name [get_nets -of_objects $pin]]
    }
    if { $action ne "[get_full_name $cell] $before to $before" } {
      foreach driver_pin [get_pins -of_objects $cell] {
        set driver_net [get_nets -quiet -of_objects $driver_pin]
        if { $driver_net ne "" } {
          lappend ::eco_clock_nets [get_full_name $driver_net]
        }
      }
    }
    puts $out [format "clock pin %s: slew %.3f ns, %s, now %.3f ns" [get_full_name $pin] $slew $action \
      [get_property $pin slew_max]]
  }
}

proc eco_report {stage out} {
  puts $out "== $stage"
  puts $out "worst setup slack [format %.3f [worst_slack -max]]"
  puts $out "worst hold slack [format %.3f [worst_slack -min]]"
  puts $out "total negative setup slack [format %.3f [total_negative_slack -max]]"
  flush $out
}

# Each instance's master and place, and each signal net's pins, to find after the
# repair what it changed.
proc eco_state {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Nets that the repair creates or splits are timed on global-route estimates,
# since placement estimates gave them no wire at all (an inverter of a new
# 127 fF net looked unloaded, and the round lost 0.07 ns once routed).
# Sign-off's parasitics then replace the estimates on every routed net.
estimate_parasitics -global_routing
eco_read_parasitics

# The port budgets count from the registers' mean clock arrival. The routed SDC
# holds the mean of the flow's own estimate, so the functional SDC is read again
# to take it from sign-off's wires, as sign-off does (the frozen mean left two
# input paths 4 ps short in run signoff-07).
set ::clock_tree_built 1
source $::env(LDC_FUNC_SDC)
set report [open $::env(REPORTS_DIR)/6_0_eco_signoff.txt w]
puts $report "sign-off parasitics from $::env(LDC_ECO_RC), routed design of variant $::env(LDC_ECO_FROM)"
eco_report "before the repair" $report

global_route -start_incremental
remove_fillers
lassign [eco_state] insts_before nets_before
# port registers back within the window of the mean on sign-off's wires
lappend ::eco_clock_nets {*}[port_clock_settle $::env(LDC_ECO_PORT_WINDOW) $::env(LDC_PORT_CLOCK_REACH) $report]
eco_clock_slew $::env(LDC_ECO_CLOCK_SLEW) $report

# Area keeps its default price, since the final cells count against the
# utilization target: priced at 30, the first round of run signoff-09 spent
# 7,590 buffers (1.7% of the cell area) on 0.05 ns beyond the margin. Cells
# that the repair does not change stay where they are.
repair_timing -setup -setup_margin $::env(LDC_ECO_SO_SETUP_MARGIN) -skip_cell_moves -verbose
eco_report "after setup repair" $report

# The buffers of the high-fanout trees are kept whole through the flow, which
# also keeps their sizes; here they may be resized for slew and load.
set tree_buffers [get_cells -quiet fanout_tree_*]
if { [llength $tree_buffers] > 0 } {
  unset_dont_touch $tree_buffers
}
repair_design -slew_margin $::env(LDC_ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set tree_buffers [get_cells -quiet fanout_tree_*]
if { [llength $tree_buffers] > 0 } {
  set_dont_touch $tree_buffers
}
eco_report "after slew and load repair" $report

repair_timing -setup -setup_margin $::env(LDC_ECO_SO_SETUP_MARGIN) -skip_cell_moves -verbose
# An end that still misses is repaired again with area priced lower, as the
# repair's own message proposes: at the default price the second revision's
# layout built beside run signoff-12 kept -0.047 ns through two rounds, every
# further step taken back as dearer than its gain.
if { [worst_slack -max] < 0 } {
  set_opt_config -area_per_period 10
  repair_timing -setup -setup_margin 0 -skip_cell_moves -verbose
}
# Hold keeps a margin: with none, the routed layout of run signoff-10 read
# +0.005 ns at the fast corner after the last round.
if { [worst_slack -min] < $::env(LDC_ECO_SO_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(LDC_ECO_SO_HOLD_MARGIN) -hold_missed_only -verbose
}
eco_report "after the repair, on the old wires" $report

# Only resized and new cells move: the rest are locked around legalization.
set changed {}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $insts_before $name] || [lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $name
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets that are new, whose pins changed, or that reach a changed or moved cell
# are routed again.
lassign [eco_state] insts_after nets_after
set moved {}
dict for {name state} $insts_after {
  if { ![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state } {
    lappend moved $name
  }
}
set dirty [dict create]
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set dirty $name 1
  }
}
set block [ord::get_db_block]
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set dirty [$net getName] 1
    }
  }
}
foreach name [lsort -unique $::eco_clock_nets] {
  dict set dirty $name 1
}
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "[llength $changed] cells new or resized, [llength $moved] changed or moved, [dict size $dirty] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt {*}[env_var_or_empty DETAILED_ROUTE_ARGS]]
detailed_route {*}$route_args
# rerouted nets can break the antenna rule again
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
