# Registers on the pixel ports must clock within 0.5 ns of the registers' mean
# arrival. The tree builder clusters them with distant sinks, so a late one
# moves up its own path to the first net of the same polarity that arrives
# near the mean and has room for one more load. A late register behind a
# clock gate moves the gate instead, with all of the gate's registers.

proc port_clock_is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# registers reached from the pixel ports through logic alone, and the ends of
# the core clock's scan chains, which sign-off counts as port registers in the
# functional mode too (the end of chain 9 set 0.476 ns in run signoff-10)
proc port_clock_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pixel_port [regexp {^(s_axis_|m_axis_)} $name]
    set scan_port [regexp {^scan_(in|out)\[([0-9]|1[0-4])\]$} $name]
    if { !($pixel_port || $scan_port) || [$bterm getNet] == "NULL" } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while { [llength $forward] > 0 } {
    set net [lindex $forward 0]
    set forward [lrange $forward 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      if { [port_clock_is_register $inst] } {
        dict set found [$inst getName] 1
      } elseif { ![[$inst getMaster] isBlock] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  while { [llength $backward] > 0 } {
    set net [lindex $backward 0]
    set backward [lrange $backward 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] || [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      if { [port_clock_is_register $inst] } {
        dict set found [$inst getName] 1
      } elseif { ![[$inst getMaster] isBlock] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# A tap far from the register lengthens an upper net of the tree, which slows
# every sink below it: in run signoff-12 registers hung on clock gates' outputs
# 600 um away made those gates' other registers 1 ns late and their clock pins
# 0.42 ns slow. A tap's driver must lie within reach of the register.
proc port_clock_distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($units) }]
}

proc port_clock_is_tree_cell {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  return [expr { [string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell] }]
}

proc port_clock_is_gate {iterm} {
  return [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]
}

# The first net up the clock path from a pin, through the tree's own buffers
# and inverters, with the pin's polarity, room for one more load, a driver of
# the tree within reach of the pin's cell and an arrival no later than the
# given time. The net that a clock gate drives is never taken: a register hung
# there slows the gate's whole branch and leaves the register itself early.
proc port_clock_tap {clock_pin latest reach} {
  set inst [$clock_pin getInst]
  set net [$clock_pin getNet]
  set inverters 0
  while { 1 } {
    set driver [sram_clock_driver $net]
    if { $driver == "NULL" || ![port_clock_is_tree_cell $driver] } {
      return [list NULL $driver]
    }
    if { [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]] } {
      incr inverters
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [sram_clock_driver $net]
    if { $upper != "NULL" && [port_clock_is_tree_cell $upper] && $inverters % 2 == 0
         && [llength [$net getITerms]] <= 8
         && [sram_clock_arrival $upper] <= $latest
         && [port_clock_distance $inst [$upper getInst]] <= $reach } {
      return [list $net $driver]
    }
  }
}

# registers clocked through the tree below a clock gate's output
proc port_clock_gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [port_clock_is_register [$iterm getInst]] } {
        lappend found $iterm
      } elseif { [port_clock_is_tree_cell $iterm] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc port_clock_pull {window report} {
  set reach $::env(LDC_PORT_CLOCK_REACH)
  set block [ord::get_db_block]
  set mean [sram_clock_register_latency]
  set out [open $report w]
  puts $out [format "register mean latency %.3f ns, window %.3f ns" $mean $window]
  set moved 0
  set gates [dict create]
  foreach name [port_clock_registers] {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set arrival [sram_clock_arrival $clock_pin]
    if { $arrival ne "" && $arrival < $mean - $window } {
      puts $out [format "%s %.3f ns: early, not moved" $name $arrival]
    }
    if { $arrival eq "" || $arrival <= $mean + $window } {
      continue
    }
    lassign [port_clock_tap $clock_pin $mean $reach] tap stop
    if { $tap == "NULL" } {
      if { $stop != "NULL" && [port_clock_is_gate $stop] } {
        dict set gates [[$stop getInst] getName] 1
        puts $out [format "%s %.3f ns: behind clock gate %s" $name $arrival [[$stop getInst] getName]]
      } else {
        puts $out [format "%s %.3f ns: no earlier net within reach on its path" $name $arrival]
      }
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $tap
    incr moved
    puts $out [format "%s leaf %.3f ns, tap %s %.3f ns" $name $arrival [$tap getName] \
      [sram_clock_arrival [sram_clock_driver $tap]]]
  }
  puts $out "$moved registers moved"

  # A clock gate whose port registers come late moves up its own path by the
  # time that its latest register lies beyond the window, as long as its
  # earliest register stays within the window before the mean.
  estimate_parasitics -placement
  set gates_moved 0
  foreach name [dict keys $gates] {
    set gate [$block findInst $name]
    set latest -1e9
    set earliest 1e9
    foreach iterm [port_clock_gate_registers $gate] {
      set arrival [sram_clock_arrival $iterm]
      if { $arrival eq "" } {
        continue
      }
      set latest [expr { max($latest, $arrival) }]
      set earliest [expr { min($earliest, $arrival) }]
    }
    set clock_pin [$gate findITerm CLK]
    set arrival [sram_clock_arrival $clock_pin]
    set late [expr { $latest - ($mean + $window) }]
    set room [expr { $earliest - ($mean - $window) }]
    if { $late <= 0 } {
      continue
    }
    lassign [port_clock_tap $clock_pin [expr { $arrival - $late }] $reach] tap stop
    if { $tap == "NULL" } {
      puts $out [format "clock gate %s %.3f ns, registers %.3f to %.3f ns: no earlier net within reach" \
        $name $arrival $earliest $latest]
      continue
    }
    set gain [expr { $arrival - [sram_clock_arrival [sram_clock_driver $tap]] }]
    if { $gain > $room } {
      puts $out [format "clock gate %s %.3f ns, registers %.3f to %.3f ns: tap %s would set the earliest %.3f ns early" \
        $name $arrival $earliest $latest [$tap getName] [expr { $gain - $room }]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $tap
    incr gates_moved
    puts $out [format "clock gate %s %.3f ns, registers %.3f to %.3f ns, tap %s %.3f ns" $name $arrival \
      $earliest $latest [$tap getName] [sram_clock_arrival [sram_clock_driver $tap]]]
  }
  puts $out "$gates_moved clock gates moved"
  close $out
}

# the clock gate above a clock pin, through the tree's own cells, or NULL
proc port_clock_gate_above {clock_pin} {
  set net [$clock_pin getNet]
  while { 1 } {
    set driver [sram_clock_driver $net]
    if { $driver == "NULL" } {
      return NULL
    }
    if { [port_clock_is_gate $driver] } {
      return [$driver getInst]
    }
    if { ![port_clock_is_tree_cell $driver] } {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc port_clock_arrivals {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [sram_clock_arrival $iterm]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  return [lsort -real $arrivals]
}

# After routing, timed on sign-off's extraction, the port registers are brought
# within the window of the mean again, since the tree stage's estimate is not
# close enough: on the base layout of commit b44b72e it read the port registers
# within -0.30/+0.29 ns and sign-off's wires put them at -0.53/+0.55 ns.
# A late register moves up its path as at the tree stage to a net that arrives
# within the window, whose driver may lie 1.5 times the reach away, and a late
# gate, which carries all its registers along, to one twice the reach away, by
# as much as its latest register lies beyond the window. An early
# register is delayed by small buffers (size 1 for up to two loads, 2 for up
# to five, else 4) in front of it and the early port registers of its leaf net,
# or in front of its clock gate, one at a time while its earliest port register is
# still early and the latest register below the new buffer stays within the
# window. Returns the clock nets whose pins changed.
proc port_clock_settle {window reach out} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mean [sram_clock_register_latency]
  puts $out [format "port registers: mean clock arrival %.3f ns, window %.3f ns" $mean $window]
  set touched {}
  set early [dict create]
  set late_gates [dict create]
  set moved 0
  foreach name [port_clock_registers] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" } {
      continue
    }
    set arrival [sram_clock_arrival $clock_pin]
    if { $arrival eq "" } {
      continue
    }
    if { $arrival > $mean + $window } {
      set old [$clock_pin getNet]
      lassign [port_clock_tap $clock_pin [expr { $mean + $window }] [expr { 1.5 * $reach }]] tap stop
      if { $tap != "NULL" } {
        $clock_pin disconnect
        $clock_pin connect $tap
        lappend touched [$old getName] [$tap getName]
        incr moved
        puts $out [format "%s %+.3f ns: tap %s" $name [expr { $arrival - $mean }] [$tap getName]]
      } elseif { $stop != "NULL" && [port_clock_is_gate $stop] } {
        dict set late_gates [[$stop getInst] getName] 1
      } else {
        puts $out [format "%s %+.3f ns: late, no earlier net within reach" $name [expr { $arrival - $mean }]]
      }
    } elseif { $arrival < $mean - $window } {
      set gate [port_clock_gate_above $clock_pin]
      if { $gate != "NULL" } {
        dict lappend early "gate [$gate getName]" $clock_pin
      } else {
        dict lappend early "net [[$clock_pin getNet] getName]" $clock_pin
      }
    }
  }
  puts $out "$moved late registers moved"

  foreach name [dict keys $late_gates] {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set arrivals [port_clock_arrivals [port_clock_gate_registers $gate]]
    set late [expr { [lindex $arrivals end] - ($mean + $window) }]
    set room [expr { [lindex $arrivals 0] - ($mean - $window) }]
    set arrival [sram_clock_arrival $clock_pin]
    set old [$clock_pin getNet]
    lassign [port_clock_tap $clock_pin [expr { $arrival - $late }] [expr { 2 * $reach }]] tap stop
    if { $tap == "NULL" || $arrival - [sram_clock_arrival [sram_clock_driver $tap]] > $room } {
      puts $out [format "clock gate %s, registers %+.3f to %+.3f ns: late, no earlier net within reach and room" \
        $name [expr { [lindex $arrivals 0] - $mean }] [expr { [lindex $arrivals end] - $mean }]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $tap
    lappend touched [$old getName] [$tap getName]
    puts $out [format "clock gate %s, registers %+.3f to %+.3f ns: tap %s" $name \
      [expr { [lindex $arrivals 0] - $mean }] [expr { [lindex $arrivals end] - $mean }] [$tap getName]]
  }

  set delays 0
  dict for {key pins} $early {
    lassign $key kind name
    if { $kind eq "gate" } {
      set gate [$block findInst $name]
      set loads [list [$gate findITerm CLK]]
      set below [port_clock_gate_registers $gate]
    } else {
      set loads $pins
      set below $pins
    }
    set before [port_clock_arrivals $pins]
    set gain 0.0
    set count 0
    while { $count < 3 } {
      set earliest [lindex [port_clock_arrivals $pins] 0]
      set latest [lindex [port_clock_arrivals $below] end]
      if { $earliest >= $mean - $window || $latest + max($gain, 0.05) > $mean + $window } {
        break
      }
      set x 0
      set y 0
      foreach load $loads {
        set box [$load getBBox]
        set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
      }
      set x [expr { $x / [llength $loads] / $units }]
      set y [expr { $y / [llength $loads] / $units }]
      lappend touched [[[lindex $loads 0] getNet] getName]
      set names {}
      foreach load $loads {
        lappend names [sram_clock_pin_name $load]
      }
      set size [expr { [llength $loads] <= 2 ? 1 : [llength $loads] <= 5 ? 2 : 4 }]
      insert_buffer -buffer_cell sg13g2_buf_$size -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name port_clock_delay -net_name port_clock_delay
      lappend touched [[[lindex $loads 0] getNet] getName]
      set gain [expr { [lindex [port_clock_arrivals $pins] 0] - $earliest }]
      incr count
      incr delays
    }
    set after [port_clock_arrivals $pins]
    puts $out [format "%s %s, %d port registers %+.3f to %+.3f ns: %d delay buffers, now %+.3f to %+.3f ns" \
      $kind $name [llength $pins] [expr { [lindex $before 0] - $mean }] [expr { [lindex $before end] - $mean }] \
      $count [expr { [lindex $after 0] - $mean }] [expr { [lindex $after end] - $mean }]]
  }
  puts $out "$delays delay buffers"
  puts $out [format "registers' mean clock arrival now %.3f ns" [sram_clock_register_latency]]
  return [lsort -unique $touched]
}
