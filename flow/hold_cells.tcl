set design $::env(HOLD_DESIGN)
read_db $design
set block [ord::get_db_block]

source [file join [file dirname [info script]] hold_classes.tcl]

foreach {class label} {north "north inputs" halo "halo pins" scan "scan shift" ring "ring ports"
  sram "SRAM inputs" other other} {
  puts [format "hold_cells: %-13s %5d" $label [dict get $counts $class]]
}
puts [format "hold_cells: %-13s %5d" total [llength $holds]]
puts [format "hold_cells: %-13s %5d (not counted above)" spares $spares]
