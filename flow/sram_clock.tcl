# The SRAMs' read data is the latest arrival in the design, so their clock pins
# take an early branch of the core clock tree. They are cut from the clock net
# before the tree is built, so that the tree does not balance them with the
# registers, and joined afterwards to the nearest tree net that arrives the
# chosen time ahead of the registers' mean.

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      lappend pins [$inst findITerm A_CLK]
    }
  }
  return $pins
}

proc sram_clock_detach {} {
  set ::sram_clock_nets {}
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    lappend ::sram_clock_nets [[$iterm getInst] getName] [$net getName]
    $iterm disconnect
  }
  utl::info FLW 951 "[expr { [llength $::sram_clock_nets] / 2 }] SRAM clock pins left out of the tree"
}

proc sram_clock_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# mean clock arrival at the registers, with propagated clocks
proc sram_clock_register_latency {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if { ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival == "INF" || $arrival == "-INF" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 952 "no register clock arrival found"
  }
  return [expr { $sum / $count }]
}

# Each pin gets its own buffer beside it, for a sharp edge at the macro, fed from
# the nearest clock net that arrives within the window ahead of the registers,
# less the buffer's own delay, and drives fewer than the fanout limit.
proc sram_clock_attach {lead window buffer_delay report} {
  set block [ord::get_db_block]
  set latency [sram_clock_register_latency]
  set target [expr { $latency - $lead - $buffer_delay }]
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if { $net == "NULL" || [$net getSigType] ne "CLOCK" && ![string match clk* [$inst getName]] } {
      continue
    }
    set pin [get_pins [string map {\[ \\[ \] \\] * \\* ? \\?} "[$inst getName]/X"]]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival == "INF" || $arrival == "-INF" } {
      continue
    }
    if { $arrival < $target - $window || $arrival > $target } {
      continue
    }
    lappend candidates [list $net {*}[sram_clock_centre $output] $arrival]
  }
  if { [llength $candidates] == 0 } {
    utl::error FLW 953 "no clock net arrives between [expr { $target - $window }] and $target ns"
  }
  set out [open $report w]
  puts $out [format "register mean latency %.3f ns, SRAM target %.3f ns" $latency $target]
  foreach {inst_name old_net} $::sram_clock_nets {
    set iterm [[$block findInst $inst_name] findITerm A_CLK]
    lassign [sram_clock_centre $iterm] x y
    set best {}
    set best_distance {}
    foreach candidate $candidates {
      lassign $candidate net cx cy arrival
      if { [llength [$net getITerms]] > 7 } {
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $candidate
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 954 "no clock net with room for $inst_name"
    }
    $iterm connect [lindex $best 0]
    set pin [get_pins [string map {\[ \\[ \] \\] * \\* ? \\?} "$inst_name/A_CLK"]]
    set outside [expr { [[$iterm getInst] getOrient] eq "R0" ? -4.0 : 4.0 }]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [expr { [ord::dbu_to_microns $y] + $outside }]] \
      -buffer_name sram_clock -net_name sram_clock]
    set_dont_touch $buffer
    puts $out [format "%s %s %.3f ns %.0f um" $inst_name [[lindex $best 0] getName] \
      [lindex $best 3] [ord::dbu_to_microns $best_distance]]
  }
  close $out
}
