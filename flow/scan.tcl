proc scan_masters {} {
  return {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 922 "scan port $name has no net"
  }
  return $net
}

# The kit's scan flops add SCD and SCE to the plain ones, which dbInst swapMaster
# refuses, so each flop is rebuilt under its own name with its nets.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [scan_masters]
  set enable [scan_port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if { ![dict exists $masters $plain] } {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $plain]] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    if { $status != "NONE" } {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr count
  }
  utl::info FLW 923 "$count flops swapped for scan flops"
  return $count
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if { $net == "NULL" } {
      return ""
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" } {
      set next $clock_pin
    } else {
      set inputs {}
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
          lappend inputs $pin
        }
      }
      if { [llength $inputs] == 1 } {
        set next [lindex $inputs 0]
      }
    }
    if { $next == "" } {
      utl::error FLW 924 "clock of [[$iterm getInst] getName] passes [$inst getName], which is no buffer or gate"
    }
    set net [$next getNet]
  }
  return ""
}

# Synchronizers' first stages may not end a chain.
proc scan_first_stage {name} {
  set name [string map {/ . \\ ""} $name]
  foreach pattern {{\.stage1(\$|\[|_reg|$)} {\.async_stages\[0\]} {\.edge_stages\[0\]}} {
    if { [regexp $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_hilbert {order x y} {
  set d 0
  for {set s [expr { $order / 2 }]} {$s > 0} {set s [expr { $s / 2 }]} {
    set rx [expr { ($x & $s) > 0 }]
    set ry [expr { ($y & $s) > 0 }]
    incr d [expr { $s * $s * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $order - 1 - $x }]
        set y [expr { $order - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# flops in the order of a Hilbert curve over the die, on a 10 um grid
proc scan_order {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set cell [expr { 10 * $dbu }]
  set order 1
  while { $order * $cell < max([$die dx], [$die dy]) } {
    set order [expr { $order * 2 }]
  }
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [scan_hilbert $order [expr { $x / $cell }] [expr { $y / $cell }]] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_connect_chain {index flops} {
  set block [ord::get_db_block]
  # the scan input reaches its chain through a buffer of its own at the pin
  set port [scan_port_net scan_in\[$index\]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_in_buffer_$index]
  [$buffer findITerm A] connect $port
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm X] connect $previous
  set pin [[ord::get_db_block] findBTerm scan_in\[$index\]]
  set box [$pin getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [scan_net_of [$inst findITerm Q] scan_q_[$inst getId]]
  }

  # The RTL ties the scan outputs low: its drivers give way to a buffer from the last flop.
  set out [scan_port_net scan_out\[$index\]]
  foreach iterm [$out getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach pin [$driver getITerms] {
        if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out
  set last [lindex $flops end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

# Chains 0 to 14 share the core clock's flops in equal lengths, chain 15 holds the
# APB clock's, each cut from one curve through the die so that it stays local.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set scan [dict values [scan_masters]]
  set domains [dict create clk {} apb_pclk {}]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $scan [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if { ![dict exists $domains $port] } {
      utl::error FLW 925 "flop [$inst getName] has clock '$port', which no chain takes"
    }
    dict lappend domains $port $inst
  }

  set chains {}
  set core [scan_order [dict get $domains clk]]
  set count [llength $core]
  set start 0
  for {set index 0} {$index < 15} {incr index} {
    set end [expr { ($index + 1) * $count / 15 }]
    lappend chains [lrange $core $start [expr { $end - 1 }]]
    set start $end
  }
  lappend chains [scan_order [dict get $domains apb_pclk]]

  set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $record "# generated by flow/scan.tcl"
  puts $record [format "%-6s %-9s %7s  %-40s %s" chain clock flops first last]
  for {set index 0} {$index < 16} {incr index} {
    set flops [lindex $chains $index]
    if { [llength $flops] == 0 } {
      utl::error FLW 926 "scan chain $index has no flop"
    }
    # a synchronizer's first stage trades places with the last flop that is none
    if { [scan_first_stage [[lindex $flops end] getName]] } {
      for {set other [expr { [llength $flops] - 2 }]} {$other >= 0} {incr other -1} {
        if { ![scan_first_stage [[lindex $flops $other] getName]] } {
          set last [lindex $flops end]
          lset flops end [lindex $flops $other]
          lset flops $other $last
          break
        }
      }
    }
    scan_connect_chain $index $flops
    puts $record [format "%-6d %-9s %7d  %-40s %s" $index [expr { $index == 15 ? "apb_pclk" : "clk" }] \
      [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $record
  utl::info FLW 927 "16 scan chains stitched, [llength $core] core flops and [llength [lindex $chains 15]] APB flops"
}
