# The SRAMs' read data is the latest arrival in the design, so each SRAM clock
# pin moves from its leaf of the built tree to an earlier net on its own path
# from the root, the first that arrives the chosen time ahead of the registers'
# mean with the leaf's polarity and room for one more load, through a buffer of
# its own beside the macro.

proc sram_clock_pin_name {iterm} {
  return [string map {\[ \\[ \] \\] * \\* ? \\?} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sram_clock_arrival {iterm} {
  return [get_property [get_pins [sram_clock_pin_name $iterm]] arrival_max_rise]
}

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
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

proc sram_clock_attach {lead buffer_delay report} {
  set block [ord::get_db_block]
  set latency [sram_clock_register_latency]
  set target [expr { $latency - $lead - $buffer_delay }]
  set out [open $report w]
  puts $out [format "register mean latency %.3f ns, tap target %.3f ns" $latency $target]
  foreach inst [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set leaf_arrival [sram_clock_arrival $clock_pin]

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
      if { $net != [$clock_pin getNet] && $inverters % 2 == 0 && [llength [$net getITerms]] <= 8
           && [sram_clock_arrival $driver] <= $target } {
        set tap $net
        break
      }
      if { [string match sg13g2_inv* [$cell getName]] } {
        incr inverters
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if { $tap == "NULL" } {
      utl::error FLW 954 "no earlier clock net on the path of [$inst getName]"
    }

    set box [$clock_pin getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    $clock_pin disconnect
    $clock_pin connect $tap
    set outside [expr { [$inst getOrient] eq "R0" ? -4.0 : 4.0 }]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [sram_clock_pin_name $clock_pin]] \
      -location [list $x [expr { $y + $outside }]] -buffer_name sram_clock -net_name sram_clock]
    set_dont_touch $buffer
    puts $out [format "%s leaf %.3f ns, tap %s %.3f ns" [$inst getName] $leaf_arrival [$tap getName] \
      [sram_clock_arrival [sram_clock_driver $tap]]]
  }
  close $out
}
