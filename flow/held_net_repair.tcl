# Repair of the slew and load of nets that the constraints hold constant by case analysis.
# Held at 0 or 1, such a net has no transition in the timer, so the flow's repairs never buffer it,
# while the sign-off's electrical check still judges its pins. This step frees the ports listed in
# HELD_PORTS, runs the design repair alone (no timing repair), places only the new and resized
# cells, routes their nets again and holds the ports again to report the slack.
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(HELD_DESIGN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(HELD_SDC)
# As in the flow, scan_en is free, and its setup into the ring_clk registers is not real.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HELD_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# FREE PORTS
# Each entry of HELD_PORTS is PORT=VALUE, as the constraints hold it. The ports' paths are not
# timed here, since no timing repair follows.
foreach entry $::env(HELD_PORTS) {
  lassign [split $entry =] port value
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -violators

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
report_check_types -max_slew -max_capacitance -violators

# PLACEMENT
# Cells that the repair left as they were stay locked, so that only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  puts "held_net_repair: [expr {[dict exists $before $name] ? {changed} : {new}}] $name [lindex $now 0]"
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
puts "held_net_repair: $changed cells new or changed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(HELD_REPORT_DIR)/held_route_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The ports are held again, as the constraints hold them, for the slack after the step.
foreach entry $::env(HELD_PORTS) {
  lassign [split $entry =] port value
  set_case_analysis $value [get_ports $port]
}
report_worst_slack -max
report_worst_slack -min

write_db $::env(HELD_RESULT).odb

# The DEF goes to sign-off without the routing obstructions, as the flow's final one does.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(HELD_RESULT).def
write_verilog $::env(HELD_RESULT).v
