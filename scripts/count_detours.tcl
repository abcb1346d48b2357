# usage: openroad -no_init -exit scripts/count_detours.tcl with LDC_DEF, LDC_PLATFORM
# and LDC_SPAN_REPORT in the environment
set platform $::env(LDC_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(LDC_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set least_span 800.0

# pin spans of the long signal nets; count_detours.py adds the routed lengths
set out [open $::env(LDC_SPAN_REPORT) w]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set span [expr { double($x1 - $x0 + $y1 - $y0) / $units }]
  if { $span >= $least_span } {
    puts $out [format "%s %.2f %.1f %.1f %.1f %.1f %d" [$net getName] $span \
      [expr { double($x0) / $units }] [expr { double($y0) / $units }] \
      [expr { double($x1) / $units }] [expr { double($y1) / $units }] [llength $xs]]
  }
}
close $out
