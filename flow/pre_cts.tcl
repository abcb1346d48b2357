source [file join [file dirname [info script]] sram_clock.tcl]

sram_clock_detach
