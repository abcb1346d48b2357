# Sourced before initialize_floorplan, where it sets DIE_AREA and CORE_AREA, and
# by the later hooks for the geometry of the bands and columns.

set ::floorplan_dir [file dirname [file normalize [info script]]]

proc floorplan_setting {name default} {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# instance by name, with either hierarchy separator
proc floorplan_inst {name} {
  set wanted [string map {/ .} $name]
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    return $inst
  }
  foreach inst [$block getInsts] {
    if { [string map {/ . \\ ""} [$inst getName]] == $wanted } {
      return $inst
    }
  }
  utl::error FLW 901 "instance $name not found"
}

proc floorplan_macro_names {} {
  set names {}
  foreach plane {r g b} {
    for {set bank 0} {$bank < 6} {incr bank} {
      dict set names bank_$plane$bank u_bank_$plane$bank/u_macro
    }
    dict set names grid_$plane u_coord/u_grid_$plane/u_macro
  }
  return $names
}

proc floorplan_um {value} {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# bank column and row by index: 0 to 2 west to east in the upper row, 5 to 3 in the lower
proc floorplan_bank_slot {bank} {
  if { $bank < 3 } {
    return [list upper $bank]
  }
  return [list lower [expr { 5 - $bank }]]
}

proc floorplan_snap_up {value step} {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc floorplan_snap_down {value step} {
  return [expr { floor($value / $step + 1e-9) * $step }]
}

# Every core edge lies on the site grid (0.48 um), the row grid (3.78 um) and the
# Metal3 track grid (0.42 um), so that tracks, rows and pins line up from the die's origin.
proc floorplan_grid {} {
  return [dict create site 0.48 row 3.78 inset_step 30.24]
}

proc floorplan_sizes {} {
  set names [floorplan_macro_names]
  set bank [[floorplan_inst [dict get $names bank_r0]] getMaster]
  set grid [[floorplan_inst [dict get $names grid_r]] getMaster]
  return [dict create \
    bank_w [floorplan_um [$bank getWidth]] bank_h [floorplan_um [$bank getHeight]] \
    grid_w [floorplan_um [$grid getWidth]] grid_h [floorplan_um [$grid getHeight]]]
}

# Geometry of a die of the given size. Channels share the height that the macro
# rows leave, in the proportions of the architecture's base heights.
proc floorplan_geometry {die_w die_h {inset ""} {weights ""}} {
  set sizes [floorplan_sizes]
  set grid [floorplan_grid]
  if { $inset == "" } {
    set inset [floorplan_snap_up [floorplan_setting CORE_MARGIN 30] [dict get $grid inset_step]]
  }
  set halo [floorplan_setting LDC_MACRO_HALO 10]
  set east_margin [floorplan_setting LDC_EAST_COLUMN 100]
  if { $weights == "" } {
    set weights [floorplan_weights]
  }

  set core [list $inset $inset [expr { $die_w - $inset }] [expr { $die_h - $inset }]]
  lassign $core cx0 cy0 cx1 cy1
  set bank_w [dict get $sizes bank_w]
  set row_h [dict get $sizes bank_h]
  set grid_h [dict get $sizes grid_h]

  # columns
  set field_w [expr { 3 * $bank_w }]
  set field_x1 [floorplan_snap_down [expr { $cx1 - $east_margin }] [dict get $grid site]]
  set field_x0 [expr { $field_x1 - $field_w }]
  set grid_x1 [expr { $field_x0 + 3 * [dict get $sizes grid_w] }]

  # bands, north to south, each channel with its halos and a share of the rest
  set halos [list $halo [expr { 2 * $halo }] [expr { 2 * $halo }] [expr { 2 * $halo }]]
  set free [expr { ($cy1 - $cy0) - $grid_h - 6 * $row_h - 7 * $halo - 7 * [dict get $grid row] }]
  set total_weight [expr [join $weights +]]
  set channel_h {}
  foreach weight $weights channel_halo $halos {
    lappend channel_h [expr { $channel_halo + $free * $weight / double($total_weight) }]
  }
  # The grid row closes the core's north edge, and the bank rows stand on the row
  # grid, so every SRAM pin lies on the manufacturing grid.
  set step [dict get $grid row]
  set y $cy1
  set rows {}
  set channels {}
  set bottom [expr { $y - $grid_h }]
  dict set rows grid [list $bottom $y R0]
  set y $bottom
  dict set channels coord [list [expr { $y - [lindex $channel_h 0] }] $y]
  set y [expr { $y - [lindex $channel_h 0] }]
  set index 1
  foreach plane {r g b} {
    set bottom [floorplan_snap_down [expr { $y - $row_h }] $step]
    dict set rows ${plane}_upper [list $bottom [expr { $bottom + $row_h }] R0]
    set y $bottom
    dict set channels $plane [list [expr { $y - [lindex $channel_h $index] }] $y]
    set y [expr { $y - [lindex $channel_h $index] }]
    set bottom [floorplan_snap_down [expr { $y - $row_h }] $step]
    dict set rows ${plane}_lower [list $bottom [expr { $bottom + $row_h }] MX]
    set y $bottom
    incr index
  }

  return [dict create die [list 0 0 $die_w $die_h] core $core inset $inset halo $halo \
    field [list $field_x0 $field_x1] grid_x1 $grid_x1 \
    west [list $cx0 [expr { $field_x0 - $halo }]] east [list [expr { $field_x1 + $halo }] $cx1] \
    rows $rows channels $channels sizes $sizes]
}

# Channel weights: the architecture's base heights, or with LDC_CHANNEL_WEIGHTS =
# area the cell area that the zone rules give each channel in the synthesized
# netlist. The floorplan keeps them on the block, so that every later stage
# finds the same bands.
proc floorplan_weights {} {
  set stored [odb::dbStringProperty_find [ord::get_db_block] ldc_channel_weights]
  if { $stored != "NULL" } {
    return [$stored getValue]
  }
  set weights [floorplan_setting LDC_CHANNEL_WEIGHTS {180 242 242 242}]
  if { $weights != "area" } {
    return $weights
  }
  if { [[[ord::get_db_block] getDieArea] dx] != 0 } {
    utl::error FLW 904 "channel weights by area are only taken before the floorplan"
  }
  source [file join $::floorplan_dir regions.tcl]
  set zone [regions_assign]
  set area [dict create coord 0.0 r 0.0 g 0.0 b 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if { [$master getType] == "CORE" && [dict exists $zone $name] && [dict exists $area [dict get $zone $name]] } {
      set key [dict get $zone $name]
      dict set area $key [expr { [dict get $area $key] + [floorplan_um [$master getWidth]] * [floorplan_um [$master getHeight]] }]
    }
  }
  set weights {}
  foreach key {coord r g b} {
    lappend weights [expr { round([dict get $area $key]) }]
  }
  odb::dbStringProperty_create [ord::get_db_block] ldc_channel_weights $weights
  return $weights
}

# Channel weights of the die that this run builds. The second revision may share
# its channels out otherwise (LDC_REVISION_CHANNEL_WEIGHTS), but the base die,
# which sizes the outline and places the pins, always keeps the base weights.
proc floorplan_revision_weights {} {
  if { [floorplan_setting LDC_REVISION 1] == 2 } {
    set weights [floorplan_setting LDC_REVISION_CHANNEL_WEIGHTS ""]
    if { $weights != "" } {
      return $weights
    }
  }
  return [floorplan_weights]
}

# Hard keep-outs: a halo on each row's pin edge and at its ends, and a blockage
# over any gap between the backs of two rows.
proc floorplan_keepouts {geometry} {
  set halo [dict get $geometry halo]
  lassign [dict get $geometry core] cx0 cy0 cx1 cy1
  lassign [dict get $geometry field] fx0 fx1
  set boxes {}
  dict for {name row} [dict get $geometry rows] {
    lassign $row y0 y1 orient
    set x1 [expr { $name == "grid" ? [dict get $geometry grid_x1] : $fx1 }]
    lappend boxes [list [expr { $fx0 - $halo }] $y0 $fx0 $y1]
    lappend boxes [list $x1 $y0 [expr { min($x1 + $halo, $cx1) }] $y1]
    if { $orient == "R0" && $y0 > $cy0 } {
      lappend boxes [list [expr { $fx0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] $y0]
    }
    if { $orient == "MX" && $y1 < $cy1 } {
      lappend boxes [list [expr { $fx0 - $halo }] $y1 [expr { $x1 + $halo }] [expr { $y1 + $halo }]]
    }
  }
  set rows [lsort -real -index 0 [dict values [dict get $geometry rows]]]
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set lower [lindex $rows [expr { $i - 1 }]]
    set upper [lindex $rows $i]
    if { [lindex $lower 2] == "R0" && [lindex $upper 2] == "MX" } {
      set gap [expr { [lindex $upper 0] - [lindex $lower 1] }]
      if { $gap > 1e-6 } {
        lappend boxes [list $fx0 [lindex $lower 1] $fx1 [lindex $upper 0]]
      }
    }
  }
  return $boxes
}

# Soft blockages at the channels' west and east mouths keep the placer from
# filling the entrance that every wire to the columns passes through.
proc floorplan_mouths {geometry} {
  set halo [dict get $geometry halo]
  set width [floorplan_setting LDC_MOUTH_WIDTH 20]
  lassign [dict get $geometry field] fx0 fx1
  set boxes {}
  foreach plane {r g b} {
    lassign [dict get $geometry channels $plane] y0 y1
    set y0 [expr { $y0 + $halo }]
    set y1 [expr { $y1 - $halo }]
    lappend boxes [list $fx0 $y0 [expr { $fx0 + $width }] $y1]
    lappend boxes [list [expr { $fx1 - $width }] $y0 $fx1 $y1]
  }
  return $boxes
}

proc floorplan_box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr { $area + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0) }]
  }
  return $area
}

proc floorplan_synth_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE" } {
      set area [expr { $area + [floorplan_um [$master getWidth]] * [floorplan_um [$master getHeight]] }]
    }
  }
  return $area
}

# Die of the base revision: the synthesized cell area grown by the expected repair
# and tree, at the target utilization of the free core, in the given aspect ratio.
proc floorplan_die {synth_area} {
  set growth [floorplan_setting LDC_AREA_GROWTH 1.18]
  set utilization [floorplan_setting LDC_UTILIZATION 0.58]
  set aspect [floorplan_setting LDC_DIE_ASPECT 1.6]
  set grid [floorplan_grid]
  set inset [floorplan_snap_up [floorplan_setting CORE_MARGIN 30] [dict get $grid inset_step]]
  set sizes [floorplan_sizes]
  set macro_area [expr { 18 * [dict get $sizes bank_w] * [dict get $sizes bank_h] \
    + 3 * [dict get $sizes grid_w] * [dict get $sizes grid_h] }]

  set keepout_area 0.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr { $synth_area * $growth / $utilization + $macro_area + $keepout_area }]
    set b [expr { -2.0 * $inset * ($aspect + 1) }]
    set c [expr { 4.0 * $inset * $inset - $core_area }]
    set die_h [expr { (-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect) }]
    set core_h [floorplan_snap_up [expr { $die_h - 2 * $inset }] [dict get $grid row]]
    set core_w [floorplan_snap_up [expr { $aspect * $die_h - 2 * $inset }] [dict get $grid site]]
    set die_w [expr { $core_w + 2 * $inset }]
    set die_h [expr { $core_h + 2 * $inset }]
    set keepout_area [floorplan_box_area [floorplan_keepouts [floorplan_geometry $die_w $die_h]]]
  }
  return [list $die_w $die_h]
}

# The second revision cuts a strip off the south edge and keeps the width.
proc floorplan_revision_die {base_die} {
  lassign $base_die die_w die_h
  if { [floorplan_setting LDC_REVISION 1] == 1 } {
    return $base_die
  }
  set grid [floorplan_grid]
  set inset [floorplan_snap_up [floorplan_setting CORE_MARGIN 30] [dict get $grid inset_step]]
  set strip [floorplan_setting LDC_SOUTH_STRIP 0.06]
  set core_h [floorplan_snap_down [expr { $die_h * (1 - $strip) - 2 * $inset }] [dict get $grid row]]
  return [list $die_w [expr { $core_h + 2 * $inset }]]
}

proc floorplan_base_die {} {
  set synth_area [floorplan_setting LDC_SYNTH_AREA_UM2 ""]
  if { $synth_area == "" } {
    set synth_area [floorplan_synth_area]
  }
  return [list $synth_area [floorplan_die $synth_area]]
}

# geometry of the die that this run builds, whose core may differ from a later stage's settings
proc floorplan_current {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  return [floorplan_geometry [floorplan_um [$die dx]] [floorplan_um [$die dy]] \
    [floorplan_um [[$block getCoreArea] xMin]] [floorplan_revision_weights]]
}

# outline for initialize_floorplan
if { ![info exists ::floorplan_outline] && [[[ord::get_db_block] getDieArea] dx] == 0 } {
  set ::floorplan_outline 1
  lassign [floorplan_base_die] synth_area base_die
  set die [floorplan_revision_die $base_die]
  set geometry [floorplan_geometry {*}$die "" [floorplan_revision_weights]]
  set ::env(DIE_AREA) [dict get $geometry die]
  set ::env(CORE_AREA) [dict get $geometry core]

  set record [open $::env(REPORTS_DIR)/floorplan.json w]
  puts $record [format {{"generated_by": "flow/floorplan.tcl", "synth_area_um2": %.1f, "growth": %s, "utilization": %s, "aspect": %s, "revision": %s, "south_strip": %s, "base_die": [%.2f, %.2f], "die": [%.2f, %.2f], "inset": %.2f, "halo": %s, "east_column": %s, "channel_weights": [%s]}} \
    $synth_area [floorplan_setting LDC_AREA_GROWTH 1.18] [floorplan_setting LDC_UTILIZATION 0.58] \
    [floorplan_setting LDC_DIE_ASPECT 1.6] [floorplan_setting LDC_REVISION 1] \
    [floorplan_setting LDC_SOUTH_STRIP 0.06] {*}$base_die {*}$die [dict get $geometry inset] \
    [dict get $geometry halo] [floorplan_setting LDC_EAST_COLUMN 100] \
    [join [floorplan_revision_weights] ", "]]
  close $record

  utl::info FLW 902 [format "synthesized cells %.3f mm2, die %.2f x %.2f um, core %s" \
    [expr { $synth_area / 1e6 }] {*}$die [dict get $geometry core]]
  dict for {name band} [dict get $geometry channels] {
    utl::info FLW 903 [format "channel %s from %.2f to %.2f um, %.1f um high" $name {*}$band \
      [expr { [lindex $band 1] - [lindex $band 0] }]]
  }
}
