# Timed global placement buffers a port's net as a chain and places it by its
# own estimate. The buffer of s_axis_tvalid sat at the south edge, 1,000 um from
# its pin and from its loads, and that input path missed by 4 ps at sign-off
# (run signoff-07). After global placement each port buffer goes to its pin, and
# the buffers and inverters chained behind it go evenly onto the straight line
# to the cells that the chain leads to.

proc port_chain_is_repeater {inst} {
  if { [string match fanout_tree_* [$inst getName]] } {
    return 0
  }
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc port_chain_centre {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc port_chain_input {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the other cells of a net, as iterms
proc port_chain_others {net inst} {
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend others $iterm
    }
  }
  return $others
}

# Repeaters from a port buffer towards the logic, one load each, and the centre
# of the cells where the chain ends.
proc port_chain_forward {buffer} {
  set chain {}
  set inst $buffer
  while { 1 } {
    set output [port_chain_output $inst]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      return [list $chain {}]
    }
    set loads [port_chain_others [$output getNet] $inst]
    if { [llength $loads] == 1 && [port_chain_is_repeater [[lindex $loads 0] getInst]]
         && [llength $chain] < 64 } {
      set inst [[lindex $loads 0] getInst]
      lappend chain $inst
      continue
    }
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [port_chain_centre [$load getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if { [llength $xs] == 0 } {
      return [list $chain {}]
    }
    set count [llength $xs]
    return [list $chain [list [expr { [tcl::mathop::+ {*}$xs] / $count }] [expr { [tcl::mathop::+ {*}$ys] / $count }]]]
  }
}

# Repeaters from an output port's buffer back towards the logic, each driving
# only the next, and the centre of the cell that drives the chain.
proc port_chain_backward {buffer} {
  set chain {}
  set inst $buffer
  while { 1 } {
    set input [port_chain_input $inst]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return [list $chain {}]
    }
    set net [$input getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return [list $chain {}]
    }
    if { [llength [$net getITerms]] == 2 && [port_chain_is_repeater $driver] && [llength $chain] < 64 } {
      set inst $driver
      lappend chain $inst
      continue
    }
    return [list $chain [port_chain_centre $driver]]
  }
}

proc port_chain_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2)) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc port_chains_straighten {report} {
  set out [open $report w]
  puts $out "port buffer chain_cells moved_um"
  set ports 0
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set buffer NULL
    foreach iterm [$net getITerms] {
      if { [port_chain_is_repeater [$iterm getInst]] || [string match port_* [[$iterm getInst] getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "NULL" || [llength [$net getITerms]] != 1 } {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    if { [$bterm getIoType] eq "INPUT" } {
      lassign [port_chain_forward $buffer] chain target
    } else {
      lassign [port_chain_backward $buffer] chain target
    }
    lassign [port_chain_centre $buffer] old_x old_y
    set distance [expr { abs($old_x - $pin_x) + abs($old_y - $pin_y) }]
    port_chain_place $buffer $pin_x $pin_y
    incr ports
    if { [llength $target] == 2 } {
      lassign $target end_x end_y
      set steps [expr { [llength $chain] + 1 }]
      set index 0
      foreach inst $chain {
        incr index
        lassign [port_chain_centre $inst] old_x old_y
        set x [expr { $pin_x + ($end_x - $pin_x) * $index / double($steps) }]
        set y [expr { $pin_y + ($end_y - $pin_y) * $index / double($steps) }]
        set distance [expr { $distance + abs($old_x - $x) + abs($old_y - $y) }]
        port_chain_place $inst $x $y
      }
    }
    incr moved [llength $chain]
    puts $out [format "%s %s %d %.1f" [$bterm getName] [$buffer getName] [llength $chain] \
      [ord::dbu_to_microns [expr { int($distance) }]]]
  }
  close $out
  utl::info FLW 945 "$ports port buffers at their pins, $moved chained repeaters on straight lines"
}
