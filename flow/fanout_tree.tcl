# Buffer trees for nets of high fanout (resets, scan enable, wide selects).
#
# Repair buffers a net of a few hundred loads as a chain along its Steiner tree,
# so the farthest load of a reset copy sat 70 or more buffers from its driver
# (run place-02). Here such a net gets a tree by place instead: the loads are
# cut into groups of at most the Liberty fanout limit by recursive halving along
# the longer side, a buffer goes to each group's centre, and the buffers become
# the loads of the next level, until the driver has few enough. Sourced after
# global placement, before repair_design, with the cells at their global places.

# Smallest load count that gets a tree, the fanout of each buffer, and the cells
# for the level next to the loads and for the levels above it.
proc fanout_tree_settings {} {
  return [dict create min_loads 24 fanout 8 leaf_cell sg13g2_buf_4 upper_cell sg13g2_buf_8]
}

proc fanout_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Loads as {iterm x y}, split into groups of at most $fanout, each a compact set.
proc fanout_tree_split {loads fanout} {
  set count [llength $loads]
  if { $count <= $fanout } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  # whole groups on each side, so that no group is left half empty
  set groups [expr { ($count + $fanout - 1) / $fanout }]
  set low_groups [expr { $groups / 2 }]
  set cut [expr { int(round(double($count) * $low_groups / $groups)) }]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr { $cut - 1 }]] $fanout] \
    [fanout_tree_split [lrange $sorted $cut end] $fanout]]
}

proc fanout_tree_skip {net} {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    return 1
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set master [[$iterm getInst] getMaster]
    # clock networks get their own trees, and ties are split by repair
    if { [string match *CLK* $pin] || [string match *GATE* $pin] } {
      return 1
    }
    if { [$iterm isOutputSignal] } {
      if { [string match sg13g2_tie* [$master getName]] || [$master isBlock] } {
        return 1
      }
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    }
  }
  return [expr { $drivers != 1 }]
}

# The scan-mode gate behind a reset copy register stands where the tree's root
# belongs, at the centre of the first-level buffers. The register itself stays
# beside the reset synchronizer, so the reset port's own net remains short.
proc fanout_tree_move_root {net x y} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] findMTerm CLK] != "NULL" } {
    return
  }
  foreach iterm [$driver getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] && [string match u_reset_sync.* [[$other getInst] getName]] } {
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        return
      }
    }
  }
}

proc fanout_tree_build {net settings serial_var} {
  upvar 1 $serial_var serial
  set fanout [dict get $settings fanout]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[fanout_tree_centre [$iterm getInst]]]
    }
  }
  set net_name [$net getName]
  set level 0
  set added 0
  set buffers {}
  while { [llength $loads] > $fanout } {
    set cell [dict get $settings [expr { $level == 0 ? "leaf_cell" : "upper_cell" }]]
    set next {}
    foreach group [fanout_tree_split $loads $fanout] {
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        set iterm [lindex $load 0]
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend pins [get_pins [string map {\[ \\[ \] \\] * \\* ? \\?} $pin_name]]
        set sx [expr { $sx + [lindex $load 1] }]
        set sy [expr { $sy + [lindex $load 2] }]
      }
      set n [llength $group]
      set x [expr { $sx / $n }]
      set y [expr { $sy / $n }]
      incr serial
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name fanout_tree_$serial -net_name fanout_tree_$serial]
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      lappend buffers $buffer
      lappend next [list [$inst findITerm A] $x $y]
      incr added
    }
    set loads $next
    incr level
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set cx [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set cy [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  fanout_tree_move_root [[ord::get_db_block] findNet $net_name] $cx $cy
  # repair may resize the tree's cells but not take them out
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  return [list $added $level]
}

# Nets that get a tree, as {name loads}, largest first.
proc fanout_tree_nets {} {
  set settings [fanout_tree_settings]
  set chosen {}
  foreach net [[ord::get_db_block] getNets] {
    # an input port's net crosses the die from its pin, so it gets a tree from fewer loads
    set limit [dict get $settings min_loads]
    if { [llength [$net getBTerms]] > 0 } {
      set limit [dict get $settings fanout]
    }
    if { [llength [$net getITerms]] <= $limit } {
      continue
    }
    if { [fanout_tree_skip $net] } {
      continue
    }
    lappend chosen [list [$net getName] [expr { [llength [$net getITerms]] - 1 }]]
  }
  return [lsort -integer -decreasing -index 1 $chosen]
}

proc fanout_tree_sta_net {name} {
  return [get_nets [string map {\[ \\[ \] \\] * \\* ? \\?} $name]]
}

# A buffer of the given cell at an input port's pin, kept through the repairs.
proc fanout_tree_pin_buffer {bterm cell} {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  # a bus bit's brackets would sit inside the name, where parasitics lose it
  set name port_[regsub -all {[][]} [$bterm getName] _]
  set buffer [insert_buffer -buffer_cell $cell -net [fanout_tree_sta_net [$net getName]] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set_dont_touch $buffer
}

# An input port whose net gets a tree has its own buffer at the pin first, since
# port buffering passes over nets that are kept whole.
proc fanout_tree_port_buffers {} {
  set fanout [dict get [fanout_tree_settings] fanout]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net == "NULL" || [llength [$net getITerms]] <= $fanout } {
      continue
    }
    if { [fanout_tree_skip $net] } {
      continue
    }
    fanout_tree_pin_buffer $bterm sg13g2_buf_4
  }
}

# After port buffering: an input port that still meets logic, because port
# buffering passed over its net, gets a buffer at its pin, so that every port
# sees one cell of known load.
proc fanout_tree_unbuffered_inputs {} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net == "NULL" || [llength [$net getITerms]] == 0 } {
      continue
    }
    if { [fanout_tree_skip $net] } {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if { ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set bare 1
      }
    }
    if { !$bare } {
      continue
    }
    fanout_tree_pin_buffer $bterm sg13g2_buf_2
    incr added
  }
  utl::info FLW 944 "$added input ports given a buffer at the pin after port buffering"
}

# Before global placement: the chosen nets are kept whole, so that the timed
# placement's own buffering leaves them to the tree.
proc fanout_tree_hold {} {
  fanout_tree_port_buffers
  set ::fanout_tree_chosen [fanout_tree_nets]
  foreach entry $::fanout_tree_chosen {
    set_dont_touch [fanout_tree_sta_net [lindex $entry 0]]
  }
  utl::info FLW 942 "[llength $::fanout_tree_chosen] nets of high fanout kept whole for their trees"
}

# After global placement, before anything else connects to them.
proc fanout_tree_release {} {
  foreach entry $::fanout_tree_chosen {
    unset_dont_touch [fanout_tree_sta_net [lindex $entry 0]]
  }
}

# After global placement: each chosen net gets its tree.
proc fanout_tree_all {report} {
  set settings [fanout_tree_settings]
  set block [ord::get_db_block]
  if { ![info exists ::fanout_tree_chosen] } {
    set ::fanout_tree_chosen [fanout_tree_nets]
  }
  set serial 0
  set total 0
  set out [open $report w]
  puts $out "net loads buffers levels"
  foreach entry $::fanout_tree_chosen {
    lassign $entry name loads
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 943 "net $name of high fanout is gone after global placement"
    }
    lassign [fanout_tree_build $net $settings serial] added levels
    incr total $added
    puts $out "$name $loads $added $levels"
  }
  close $out
  utl::info FLW 941 "[llength $::fanout_tree_chosen] nets of high fanout got trees of $total buffers"
}
