source [file join [file dirname [info script]] floorplan.tcl]

set geometry [floorplan_current]
set names [floorplan_macro_names]
lassign [dict get $geometry field] field_x0 field_x1
set bank_w [dict get $geometry sizes bank_w]
set grid_w [dict get $geometry sizes grid_w]

# line-cache banks
foreach plane {r g b} {
  for {set bank 0} {$bank < 6} {incr bank} {
    lassign [floorplan_bank_slot $bank] row column
    lassign [dict get $geometry rows ${plane}_$row] y0 y1 orient
    place_macro -macro_name [[floorplan_inst [dict get $names bank_$plane$bank]] getName] \
      -location [list [expr { $field_x0 + $column * $bank_w }] $y0] -orientation $orient -exact
  }
}

# grid row, abutted from the field's west end
lassign [dict get $geometry rows grid] y0 y1 orient
set column 0
foreach plane {r g b} {
  place_macro -macro_name [[floorplan_inst [dict get $names grid_$plane]] getName] \
    -location [list [expr { $field_x0 + $column * $grid_w }] $y0] -orientation $orient -exact
  incr column
}

dict for {key name} $names {
  [floorplan_inst $name] setPlacementStatus FIRM
}

# keep-outs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach box [floorplan_keepouts $geometry] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
}
foreach box [floorplan_mouths $geometry] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] \
    [expr { round($y0 * $dbu) }] [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
}
