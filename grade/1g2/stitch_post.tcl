source [file join $::env(DESIGN_DIR) scan_stitch.tcl]
source [file join [file dirname [info script]] scan_ends.tcl]
