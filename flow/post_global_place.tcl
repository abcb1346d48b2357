source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] port_chains.tcl]

fanout_tree_release
fanout_tree_unbuffered_inputs
scan_stitch
regions_report $::env(REPORTS_DIR)/3_3_region_density.txt

# The zones only guide global placement, so that repair and legalization can use any free site.
regions_remove
regions_release_pin_registers

# trees by place for resets, scan enable and other nets of high fanout
fanout_tree_all $::env(REPORTS_DIR)/3_3_fanout_trees.txt

port_chains_straighten $::env(REPORTS_DIR)/3_3_port_chains.txt

# port buffers stay through the repairs, so every port keeps one
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(input|output)[0-9]+$} [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
