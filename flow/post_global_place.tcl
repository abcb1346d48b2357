source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]

scan_stitch
regions_report $::env(REPORTS_DIR)/3_3_region_density.txt

# The zones only guide global placement, so that repair and legalization can use any free site.
regions_remove
regions_release_pin_registers
