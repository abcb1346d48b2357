# Registers on the pixel ports must clock within 0.5 ns of the registers' mean
# arrival. The tree builder clusters them with distant sinks, so a late one
# moves up its own path to the first net of the same polarity that arrives
# near the mean and has room for one more load.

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

proc port_clock_pull {window report} {
  set reach $::env(LDC_PORT_CLOCK_REACH)
  set block [ord::get_db_block]
  set mean [sram_clock_register_latency]
  set out [open $report w]
  puts $out [format "register mean latency %.3f ns, window %.3f ns" $mean $window]
  set moved 0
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

    # walk up the tree, counting inverters since the leaf
    set net [$clock_pin getNet]
    set inverters 0
    set tap NULL
    while { 1 } {
      set driver [sram_clock_driver $net]
      if { $driver == "NULL" } {
        break
      }
      set cell [[$driver getInst] getMaster]
      if { ![string match sg13g2_buf* [$cell getName]] && ![string match sg13g2_inv* [$cell getName]] } {
        break
      }
      if { [string match sg13g2_inv* [$cell getName]] } {
        incr inverters
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set upper [sram_clock_driver $net]
      if { $upper != "NULL" && $inverters % 2 == 0 && [llength [$net getITerms]] <= 8
           && [sram_clock_arrival $upper] <= $mean
           && [port_clock_distance $inst [$upper getInst]] <= $reach } {
        set tap $net
        break
      }
    }
    if { $tap == "NULL" } {
      puts $out [format "%s %.3f ns: no earlier net within reach on its path" $name $arrival]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $tap
    incr moved
    puts $out [format "%s leaf %.3f ns, tap %s %.3f ns" $name $arrival [$tap getName] \
      [sram_clock_arrival [sram_clock_driver $tap]]]
  }
  puts $out "$moved registers moved"
  close $out
}
