define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(SWAP_DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# VT SWAP
# Logic cells on the paths that miss the aim at the slow corner go to their SLVT twins. The
# twins share the footprint and pins, so the routing stays as it is. A swap that takes a hold
# end below the floor at the fast corner is taken back.
set setup_aim $::env(SWAP_SETUP_AIM)
set hold_floor $::env(SWAP_HOLD_FLOOR)
set swapped {}
set refused {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_aim]
  puts "vt_swap: pass $pass, [llength $ends] ends below $setup_aim ps"
  if {![llength $ends]} {
    break
  }
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {$name in $swapped || $name in $refused} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      if {[[$inst getMaster] isSequential] || [string match ICG* $master]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
      }]
      replace_cell [get_cells $name] [get_lib_cells */${stem}SL]
      set worst_hold 1e9
      foreach iterm $outputs {
        set hold [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
        set worst_hold [expr {min($worst_hold, $hold)}]
      }
      if {$worst_hold < $hold_floor} {
        replace_cell [get_cells $name] [get_lib_cells */$master]
        lappend refused $name
        continue
      }
      lappend swapped $name
      incr changed
    }
  }
  puts "vt_swap: pass $pass swapped $changed cells"
  if {!$changed} {
    break
  }
}
puts "vt_swap: [llength $swapped] cells swapped, [llength $refused] kept for hold"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(SWAP_RESULT).odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(SWAP_RESULT).def
write_verilog $::env(SWAP_RESULT).v
