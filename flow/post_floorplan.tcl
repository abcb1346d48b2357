source [file join [file dirname [info script]] scan.tcl]

# Scan flops go in before the power grid, which the kit's scan insertion does not survive.
scan_swap

# Rebuilt flops lose the constraints that named their pins: read them again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
