source [file join [file dirname [info script]] floorplan.tcl]

# Zones in the order in which their patterns are tried, a zone may come more than
# once. Registers wired straight to an SRAM pin go to that SRAM's channel first.
proc regions_rules {} {
  return {
    r     {u_tap_r.* u_filter_r.*}
    g     {u_tap_g.* u_filter_g.*}
    b     {u_tap_b.* u_filter_b.*}
    coord {u_coord.g_plane* u_coord.grid_* u_coord.tag_* u_coord.column_* u_coord.multiply_* u_coord.*_scale*
           u_coord.cell_* u_coord.access_* u_coord.walk_state* u_coord.token_weight_* u_coord.token_column*
           u_coord.token_row*}
    east  {u_axis_out.*}
    west  {u_bridge.* u_apb_reset_sync.* u_reset_sync.* u_regs.* u_axis_in.* u_writer_*
           u_cache_ctrl.* u_gather_* u_coord.*}
  }
}

# The output stage holds a band of the east column centred on its pins, as high
# as LDC_EAST_BAND: spread over the whole column (1,700 um in run signoff-12),
# each entry of the output FIFO had its 32 registers on a clock branch 1,700 um
# long, which clocked them up to 0.6 ns after the registers' mean.
proc regions_east_band {cy0 cy1} {
  set height [floorplan_setting LDC_EAST_BAND 0]
  if { $height <= 0 || $height >= $cy1 - $cy0 } {
    return [list $cy0 $cy1]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if { ![string match m_axis_* [$bterm getName]] } {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set sum [expr { $sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 934 "the output pins have no place yet"
  }
  set center [expr { $sum / $count }]
  set y0 [expr { max($cy0, $center - $height / 2.0) }]
  set y1 [expr { min($cy1, $y0 + $height) }]
  set y0 [expr { $y1 - $height }]
  return [list $y0 $y1]
}

proc regions_boxes {geometry} {
  lassign [dict get $geometry core] cx0 cy0 cx1 cy1
  lassign [dict get $geometry field] fx0 fx1
  set halo [dict get $geometry halo]
  set boxes [dict create]
  dict set boxes west [list [list $cx0 $cy0 [lindex [dict get $geometry west] 1] $cy1]]
  lassign [regions_east_band $cy0 $cy1] ey0 ey1
  dict set boxes east [list [list [lindex [dict get $geometry east] 0] $ey0 $cx1 $ey1]]
  lassign [dict get $geometry channels coord] y0 y1
  lassign [dict get $geometry rows grid] grid_y0 grid_y1
  dict set boxes coord [list [list $fx0 $y0 $fx1 $y1] \
    [list [expr { [dict get $geometry grid_x1] + $halo }] $grid_y0 $fx1 $grid_y1]]
  foreach plane {r g b} {
    lassign [dict get $geometry channels $plane] y0 y1
    dict set boxes $plane [list [list $fx0 $y0 $fx1 $y1]]
  }
  return $boxes
}

# zone of each SRAM, by the channel its pins face
proc regions_macro_zones {} {
  set zones [dict create]
  dict for {key name} [floorplan_macro_names] {
    set zone [expr { [string match grid_* $key] ? "coord" : [string index $key 5] }]
    dict set zones [[floorplan_inst $name] getName] $zone
  }
  return $zones
}

# the SRAM pin that a register's D or Q is wired to, if any
proc regions_macro_pin {inst} {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$master findMTerm CLK] == "NULL" || [$master findMTerm Q] == "NULL" } {
    return ""
  }
  foreach pin {D Q} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [regions_skip_net $net] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [[[$other getInst] getMaster] getType] == "BLOCK" } {
        return $other
      }
    }
  }
  return ""
}

# The registers wired to SRAM pins stand in the rows just outside each pin edge,
# as close to their pins as the rows allow, and hold still through global
# placement: the read data leaves the macro 5.2 ns after its clock at the slow
# corner, which leaves no time for a longer wire.
proc regions_place_pin_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [floorplan_setting LDC_MACRO_HALO 10]
  set reach [floorplan_setting LDC_PIN_REACH 20]

  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set heights [lsort -integer [dict keys $rows]]
  set row_h [expr { [lindex $heights 1] - [lindex $heights 0] }]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  set wanted {}
  foreach inst [$block getInsts] {
    set iterm [regions_macro_pin $inst]
    if { $iterm == "" } {
      continue
    }
    set macro [$iterm getInst]
    set pin [$iterm getBBox]
    # no buffer between a read data pin and its register, as the pipeline has none
    if { [$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 2 } {
      [$iterm getNet] setDoNotTouch 1
    }
    set edge [$macro getBBox]
    if { [$macro getOrient] == "MX" } {
      set bound [expr { [$edge yMax] + round($halo * $dbu) }]
      set candidates {}
      foreach y $heights {
        if { $y >= $bound && $y < $bound + $reach * $dbu } {
          lappend candidates $y
        }
      }
    } else {
      set bound [expr { [$edge yMin] - round($halo * $dbu) }]
      set candidates {}
      foreach y [lsort -integer -decreasing $heights] {
        if { $y + $row_h <= $bound && $y + $row_h > $bound - $reach * $dbu } {
          lappend candidates $y
        }
      }
    }
    lappend wanted [list [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $candidates $inst]
  }

  # rows nearest the macro first, each filled west to east
  set next_free [dict create]
  set count 0
  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item x candidates inst
    set width [[$inst getMaster] getWidth]
    set x0 [expr { $x - $width / 2 }]
    set best ""
    foreach y $candidates {
      foreach segment [dict get $rows $y] {
        lassign $segment sx0 sx1 orient
        set free [expr { [dict exists $next_free $y] ? [dict get $next_free $y] : $sx0 }]
        set start [expr { max($x0, $free, $sx0) - $sx0 }]
        set at [expr { $sx0 + ($start + $site - 1) / $site * $site }]
        if { $at + $width > $sx1 } {
          continue
        }
        if { $best == "" || abs($at - $x0) < abs([lindex $best 0] - $x0) } {
          set best [list $at $y $orient]
        }
      }
      if { $best != "" && abs([lindex $best 0] - $x0) < $reach * $dbu } {
        break
      }
    }
    if { $best == "" } {
      continue
    }
    lassign $best at y orient
    $inst setOrient $orient
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
    dict set next_free $y [expr { $at + $width }]
    incr count
  }
  utl::info FLW 933 "$count registers placed at SRAM pins, of [llength $wanted]"
}

# after global placement the registers at SRAM pins may move again
proc regions_release_pin_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "CORE" && [$inst getPlacementStatus] == "FIRM" } {
      $inst setPlacementStatus PLACED
    }
  }
}

proc regions_skip_net {net} {
  set type [$net getSigType]
  if { $type != "SIGNAL" } {
    return 1
  }
  return [expr { [llength [$net getITerms]] > 24 || [llength [$net getBTerms]] > 0 }]
}

# Zone of every cell: by the rules for named registers and the cells at SRAM pins,
# then, for the unnamed gates of the flat netlist, by their neighbours' majority.
proc regions_assign {} {
  set block [ord::get_db_block]
  set macro_zones [regions_macro_zones]
  set zone [dict create]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $macro_zones $name] } {
      dict set zone $name [dict get $macro_zones $name]
      continue
    }
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || [$master findMTerm CLK] == "NULL" || [$master findMTerm Q] == "NULL" } {
      continue
    }
    if { [regions_macro_pin $inst] != "" } {
      dict set zone $name [dict get $macro_zones [[[regions_macro_pin $inst] getInst] getName]]
      continue
    }
    set plain [string map {/ . \\ ""} $name]
    foreach {key patterns} [regions_rules] {
      foreach pattern $patterns {
        if { [string match $pattern $plain] } {
          dict set zone $name $key
          break
        }
      }
      if { [dict exists $zone $name] } {
        break
      }
    }
  }

  # neighbours over nets of modest fanout
  set neighbours [dict create]
  foreach net [$block getNets] {
    if { [regions_skip_net $net] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]
    }
    foreach name $names {
      dict lappend neighbours $name {*}$names
    }
  }

  set frontier [dict keys $zone]
  while { [llength $frontier] > 0 } {
    set candidates [dict create]
    foreach name $frontier {
      if { [dict exists $neighbours $name] } {
        foreach other [dict get $neighbours $name] {
          if { ![dict exists $zone $other] } {
            dict set candidates $other 1
          }
        }
      }
    }
    set next {}
    set chosen [dict create]
    foreach name [dict keys $candidates] {
      set votes [dict create]
      foreach other [dict get $neighbours $name] {
        if { [dict exists $zone $other] } {
          dict incr votes [dict get $zone $other]
        }
      }
      set best ""
      set most 0
      dict for {key count} $votes {
        if { $count > $most } {
          set best $key
          set most $count
        }
      }
      dict set chosen $name $best
      lappend next $name
    }
    set zone [dict merge $zone $chosen]
    set frontier $next
  }
  return $zone
}

proc regions_create {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set geometry [floorplan_current]
  set zone [regions_assign]

  set groups [dict create]
  dict for {key boxes} [regions_boxes $geometry] {
    set region [odb::dbRegion_create $block zone_$key]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
        [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
    }
    dict set groups $key [odb::dbGroup_create $region zone_$key]
  }

  set counts [dict create]
  set unplaced 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $zone $name] || [dict get $zone $name] == "" } {
      incr unplaced
      continue
    }
    if { [$inst isFixed] } {
      continue
    }
    set key [dict get $zone $name]
    [dict get $groups $key] addInst $inst
    dict incr counts $key
  }
  dict for {key count} $counts {
    utl::info FLW 931 "zone $key holds $count cells"
  }
  utl::info FLW 932 "$unplaced cells left to the placer, with no zone"
}

proc regions_remove {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

proc regions_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0)) }]
}

# Cell area over free area by zone, with the free area as the project counts it:
# without macros and hard blockages. Fill, decap and tap cells are not counted.
proc regions_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set geometry [floorplan_current]
  set boxes [regions_boxes $geometry]

  set hard {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend hard [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set box [$inst getBBox]
      lappend hard [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
        [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }

  set cells [dict create]
  set total_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || [string match {sg13g2_fill*} [$master getName]] \
      || [string match {sg13g2_decap*} [$master getName]] } {
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    set total_cells [expr { $total_cells + $area }]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    dict for {key zone_boxes} $boxes {
      foreach zone_box $zone_boxes {
        lassign $zone_box x0 y0 x1 y1
        if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
          if { ![dict exists $cells $key] } {
            dict set cells $key 0.0
          }
          dict set cells $key [expr { [dict get $cells $key] + $area }]
        }
      }
    }
  }

  lassign [dict get $geometry core] cx0 cy0 cx1 cy1
  set core [list $cx0 $cy0 $cx1 $cy1]
  set core_free [expr { ($cx1 - $cx0) * ($cy1 - $cy0) }]
  foreach box $hard {
    set core_free [expr { $core_free - [regions_overlap $core $box] }]
  }

  set out [open $file w]
  puts $out "# generated by flow/regions.tcl"
  puts $out [format "%-8s %12s %12s %8s" zone cells_um2 free_um2 density]
  dict for {key zone_boxes} $boxes {
    set free 0.0
    foreach zone_box $zone_boxes {
      set free [expr { $free + [regions_overlap $zone_box $zone_box] }]
      foreach box $hard {
        set free [expr { $free - [regions_overlap $zone_box $box] }]
      }
    }
    set area [expr { [dict exists $cells $key] ? [dict get $cells $key] : 0.0 }]
    puts $out [format "%-8s %12.0f %12.0f %7.1f%%" $key $area $free [expr { 100 * $area / $free }]]
  }
  puts $out [format "%-8s %12.0f %12.0f %7.1f%%" design $total_cells $core_free \
    [expr { 100 * $total_cells / $core_free }]]
  close $out
  puts [read [open $file]]
}
