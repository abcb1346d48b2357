source [file join [file dirname [info script]] floorplan.tcl]

# Pins take their places from the base die and keep their distance from the north
# edge, so the second revision, which is cut at the south, moves none of them.
lassign [floorplan_base_die] synth_area base_die
set base [floorplan_geometry {*}$base_die]
set current [floorplan_current]
lassign [dict get $current die] die_x0 die_y0 die_x1 die_y1
set shift [expr { $die_y1 - [lindex $base_die 1] }]

proc pins_ordered {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend matched $name
      }
    }
    foreach name [lsort -dictionary $matched] {
      lappend names $name
    }
  }
  return $names
}

proc pins_column {names layer x y_center pitch} {
  set y [expr { $y_center - $pitch * ([llength $names] - 1) / 2.0 }]
  set y [floorplan_snap_down $y 0.42]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr { $y + $pitch }]
  }
}

# north, clock at the north-west
set north [pins_ordered {clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
  apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_en scan_mode scan_in* scan_out*}]
set x [floorplan_snap_up [expr { [lindex [dict get $current core] 0] + 20 }] 0.48]
foreach name $north {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_y1] -force_to_die_boundary
  set x [expr { $x + 1.92 }]
}

# stream ports at the height of slice G
lassign [dict get $base channels g] g_y0 g_y1
set g_center [expr { ($g_y0 + $g_y1) / 2.0 + $shift }]
set west [pins_ordered {s_axis_*}]
set east [pins_ordered {m_axis_*}]
pins_column $west Metal3 $die_x0 $g_center 1.68
pins_column $east Metal3 $die_x1 $g_center 1.68

set placed [concat $north $west $east]
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 911 "port [$bterm getName] has no side"
  }
}
