set corner $::env(CHECK_CORNER)
set worst_count 5
foreach file $::env(LIB_FILES) {
  read_liberty $file
}

# FLAT DESIGN
# Both copies as their routed netlist, each with the block's parasitics at this corner, under
# the pair's routed netlist and its own parasitics.
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_PAIR_NETLIST)
link_design mbc_pair
read_spef $::env(CHECK_PAIR_SPEF)
foreach copy {u_west u_east} {
  read_spef -path $copy $::env(CHECK_BLOCK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
# The SRAM has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# SEAM PATHS
# Every path that crosses the seam passes an east pin of the west copy: halo data and flags
# eastward, the ready and the halo westward, and the ring.
set seam [get_pins {u_west/he_* u_west/ring_out_*}]
set failed 0
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $seam -path_delay $delay -group_path_count $worst_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "check_seam: $corner $check, no path crosses the seam"
    set failed 1
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  puts [format "check_seam: %s %s, worst slack %.1f ps over %d paths shown" $corner $check $worst \
    [llength $ends]]
  foreach end $ends {
    puts [format "check_seam:   %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  if {$worst < 0} {
    set failed 1
  }
}
report_checks -through $seam -path_delay min_max -format full_clock -digits 1

# PORT PATHS
# Flat, the mean clock arrival counts the copies' registers, as the block's budgets do, so
# the pair's port paths are judged here too.
foreach {check delay} {setup max hold min} {
  foreach {side points} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    set ends [find_timing_paths {*}$points -path_delay $delay -group_path_count $worst_count \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "check_seam: $corner $check, no path from or to the $side"
      set failed 1
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    puts [format "check_seam: %s %s at the %s, worst slack %.1f ps over %d paths shown" $corner $check \
      $side $worst [llength $ends]]
    foreach end $ends {
      puts [format "check_seam:   %8.1f ps  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    if {$worst < 0} {
      set failed 1
    }
  }
}

if {$failed} {
  puts "check_seam: FAIL at $corner"
  exit 1
}
puts "check_seam: PASS at $corner"
