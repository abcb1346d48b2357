source [file join [file dirname [info script]] regions.tcl]

regions_place_pin_registers
regions_create

source [file join [file dirname [info script]] fanout_tree.tcl]
fanout_tree_hold
