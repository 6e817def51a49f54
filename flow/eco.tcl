define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# The SPEF is the routed layout extracted as sign-off extracts it (flow/views/extract.tcl).
# The router's own extraction read the worst hold end 3 to 4 ps better than sign-off did
# (runs 011 and 013), and the layout of run 013 closed hold at 0.6 ps after an ECO on it.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# As in the flow, scan_en is free, and its setup into the ring_clk registers is not real.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Only what misses on the extracted layout, or nearly, is repaired.
source [file join [file dirname [info script]] hold_repair.tcl]
remove_fillers
global_route -start_incremental
repair_design
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
}
# The reroute of the repaired nets cost about 3.5 ps of hold at sign-off in run 013, so the
# repair aims 3 ps above the 5 ps that the block keeps for flat timing.
if {[sta::worst_slack_cmd min] < 8e-12} {
  repair_hold_with_delay_cells {repair_timing -hold -hold_margin 8}
}
detailed_placement
report_worst_slack -min

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SPARE LIST
# The spares as they stand in the final layout, for a later change in metal alone.
set dbu [$block getDbUnitsPerMicron]
set spares_in [open $::env(SPARE_LIST)]
set spares_out [open $::env(ECO_REPORT_DIR)/spares.txt w]
while {[gets $spares_in line] >= 0} {
  lassign $line name master cluster unit
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name of $cluster is missing"
  }
  lassign [$inst getLocation] x y
  puts $spares_out [format "%s %s %s %s %.3f %.3f" $name [[$inst getMaster] getName] $cluster $unit \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $spares_in
close $spares_out

write_db $::env(ECO_RESULT).odb

# The DEF goes to sign-off without the routing obstructions, as the flow's final one does.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULT).def
write_verilog $::env(ECO_RESULT).v
