source $::env(REPAIR_SETTINGS_HOOK)
source [file join $::env(DESIGN_DIR) scan_swap.tcl]
