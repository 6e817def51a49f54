set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set shown 5
set failed 0

proc fail {text} {
  puts "check_seam: $::corner $::mode $text"
  set ::failed 1
}

proc untimed {what pins property} {
  set names {}
  foreach pin $pins {
    if {[get_property $pin $property] eq "INF"} {
      lappend names [get_full_name $pin]
    }
  }
  if {[llength $names]} {
    fail "$what: [llength $names] not timed, such as [join [lrange $names 0 4] {, }]"
  }
}

proc judge {group check delay points} {
  set ends [find_timing_paths {*}$points -path_delay $delay -group_path_count $::shown \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$group $check: no path"
    return
  }

  # Worst of all path groups (clk, ring_clk, asynchronous)
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 $::shown-1]
  set worst [lindex $rows 0 0]
  puts [format "check_seam: %s %s %s %s: worst slack %.1f ps%s" $::corner $::mode $group $check \
    $worst [expr {$worst < 0 ? ", fails" : ""}]]
  foreach row $rows {
    puts [format "check_seam:   %8.1f ps  %s -> %s" {*}$row]
  }
  if {$worst < 0} {
    set ::failed 1
  }
}

# FLAT DESIGN
# Both copies as their routed netlist, each with the block's parasitics at this corner, under
# the pair's routed netlist and its own parasitics.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_PAIR_NETLIST)
link_design $::env(CHECK_PAIR_TOP)
read_spef $::env(CHECK_PAIR_SPEF)
foreach copy {u_west u_east} {
  read_spef -path $copy $::env(CHECK_BLOCK_SPEF)
}

# Cells without timing
# Tap, fill and decap cells have no Liberty and link as empty boxes. Any other cell that does
# would cut paths unseen. Both copies are one module, so the west one stands for both.
set missing {}
foreach cell [concat [get_cells *] [get_cells u_west/*]] {
  if {[get_property $cell is_hierarchical] || [$cell liberty_cell] ne "NULL"} continue
  set name [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|DECAP|FILLER)} $name] && $name ni $missing} {
    lappend missing $name
  }
}
foreach name $missing {
  fail "cell $name has no timing view"
}

# Drivers without parasitics
# The extractor leaves out nets that drive nothing, so only loaded ones fail.
set unannotated 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "parasitic annotation unreadable"
} elseif {$unannotated} {
  fail "$unannotated loaded drivers without parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
# The SRAM has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

read_sdc $::env(CHECK_FLAT_SDC)

# Budget reference
# Flat, the mean clock arrival finds the copies' registers, and the port budgets count from
# the register nearest it. A budget that counts from the clock port fails here.
foreach clock {clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq "" || ![regexp {^u_(west|east)/} [get_full_name $reference]]} {
    fail "$clock budgets count from no register of the copies"
    continue
  }
  puts [format "check_seam: %s %s %s budgets count from %s, mean arrival %.1f ps" $corner $mode \
    $clock [get_full_name $reference] [mean_clock_arrival $clock]]
}

# SEAM
# Each direction through the facing pins of both copies, the driver's and the receiver's.
# Ready runs against its data.
set west_facing {u_west/he_* u_west/ring_out_*}
set east_facing {u_east/hw_* u_east/ring_in_*}
set seam(eastward) [concat [get_pins -filter "direction == output" $west_facing] \
  [get_pins -filter "direction == input" $east_facing]]
set seam(westward) [concat [get_pins -filter "direction == output" $east_facing] \
  [get_pins -filter "direction == input" $west_facing]]
foreach direction {eastward westward} {
  foreach {check delay} {setup max hold min} {
    judge "seam $direction" $check $delay [list -through $seam($direction)]
  }
}

# Every facing pin must carry a timed path each way, or a broken seam net would go unseen.
foreach direction {eastward westward} {
  untimed "seam $direction setup" $seam($direction) slack_max
  untimed "seam $direction hold" $seam($direction) slack_min
}

# PORTS
# Test controls
# Both modes hold them by case analysis, so they must carry no path.
set held [get_ports {clk ring_clk scan_en test_mode}]
foreach port [get_ports {scan_en test_mode}] {
  if {[get_property $port slack_max] ne "INF"} {
    fail "[get_full_name $port] is not held and carries paths"
  }
}

# Groups by interface
set inputs {
  "north inputs"      {n_* s_ready_*}
  "west halo inputs"  {hw_in_* hw_out_ready}
  "east halo inputs"  {he_in_* he_out_ready}
  "ring inputs"       {ring_in_*}
  "scan inputs"       {scan_in_*}
  "resets"            {rst_n ring_rst_n}
}
set outputs {
  "south outputs"     {s_* n_*_ready_*}
  "west halo outputs" {hw_out_* hw_in_ready}
  "east halo outputs" {he_out_* he_in_ready}
  "ring outputs"      {ring_out_*}
  "scan outputs"      {scan_out_*}
}
# Chain 15 of each copy holds the ring_clk flops, so its scan ports get groups of their own.
set chain_inputs [get_ports {scan_in_0[15] scan_in_1[15]}]
set chain_outputs [get_ports {scan_out_0[15] scan_out_1[15]}]

set grouped {}
foreach {direction list} [list input $inputs output $outputs] {
  foreach {group patterns} $list {
    set ports {}
    foreach port [get_ports -filter "direction == $direction" $patterns] {
      if {$port ni $chain_inputs && $port ni $chain_outputs} {
        lappend ports $port
      }
    }
    set members($group) $ports
    lappend grouped {*}$ports
  }
}
set "members(chain 15 inputs)" $chain_inputs
set "members(chain 15 outputs)" $chain_outputs
lappend grouped {*}$chain_inputs {*}$chain_outputs

# Each port in exactly one group
foreach port [get_ports *] {
  set count [llength [lsearch -all -exact $grouped $port]]
  if {$port ni $held && $count != 1} {
    fail "port [get_full_name $port] is in $count groups"
  }
}

# Both resets are false paths for hold in the SDC. Their late checks (setup and recovery) are
# bounded by set_max_delay.
foreach {group side} {
  "north inputs" from "west halo inputs" from "east halo inputs" from "ring inputs" from
  "scan inputs" from "chain 15 inputs" from "resets" from
  "south outputs" to "west halo outputs" to "east halo outputs" to "ring outputs" to
  "scan outputs" to "chain 15 outputs" to
} {
  if {![llength $members($group)]} {
    fail "$group: no port"
    continue
  }
  foreach {check delay property} {setup max slack_max hold min slack_min} {
    if {$group eq "resets" && $check eq "hold"} continue
    judge $group $check $delay [list -$side $members($group)]
    untimed "$group $check" $members($group) $property
  }
}

# INSIDE THE COPIES
# The block's own sign-off judges these too.
foreach copy {u_west u_east} {
  set cells [get_cells $copy/*]
  foreach {check delay} {setup max hold min} {
    judge "inside $copy (also judged by the block)" $check $delay [list -from $cells -to $cells]
  }
}

# PULSE WIDTH AND PERIOD
# Every clock pin of the flat design, against its Liberty limits
foreach {check option} {"pulse width" -min_pulse_width "clock period" -min_period} {
  with_output_to_variable text {report_check_types $option -max_count $shown -digits 1 -no_line_splits}
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)(?: \((?:high|low)\))?\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} \
      $line -> pin slack]} {
      lappend rows [list $pin $slack]
    }
  }
  if {![llength $rows]} {
    fail "$check: no clock pin"
    continue
  }
  set rows [lsort -real -index 1 $rows]
  set worst [lindex $rows 0 1]
  puts [format "check_seam: %s %s %s: worst slack %.1f ps%s" $corner $mode $check $worst \
    [expr {$worst < 0 ? ", fails" : ""}]]
  foreach row $rows {
    puts [format "check_seam:   %8.1f ps  %s" [lindex $row 1] [lindex $row 0]]
  }
  if {$worst < 0} {
    set failed 1
  }
}

if {$failed} {
  puts "check_seam: FAIL at $corner $mode"
  exit 1
}
puts "check_seam: PASS at $corner $mode"
