set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failed 0

proc fail {text} {
  puts "check_ports: $::corner $::mode $text"
  set ::failed 1
}

proc finish {} {
  if {$::failed} {
    puts "check_ports: FAIL at $::corner $::mode"
    exit 1
  }
  puts "check_ports: PASS at $::corner $::mode"
  exit
}

# Worst path of every path group (clk, ring_clk, asynchronous) from or to the ports
proc judge {group check delay points} {
  set ends [find_timing_paths {*}$points -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$group $check: no path"
    return
  }
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  lassign [lindex [lsort -real -index 0 $rows] 0] slack from to
  puts [format "check_ports: %s %-5s %-18s %-8s %8.1f ps  %s -> %s%s" $::corner $::mode $group \
    $check $slack $from $to [expr {$slack < 0 ? ", fails" : ""}]]
  if {$slack < 0} {
    set ::failed 1
  }
}

# FILES
set files [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) {*}$::env(LIB_FILES)]
foreach file $files {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$failed} {
  finish
}

# ROUTED BLOCK
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The SDC carries the OCV and the SRAM's derate, as sign-off reads it. The flow's setting
# SCAN_ENABLE_FREE would leave scan_en free in func, so it is cleared here.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# TEST CONTROLS
# Both modes hold them by case analysis, so they must carry no path.
set held [get_ports {clk ring_clk scan_en test_mode}]
foreach port [get_ports {scan_en test_mode}] {
  if {[get_property $port slack_max] ne "INF"} {
    fail "[get_full_name $port] is not held and carries paths"
  }
}

# GROUPS BY INTERFACE
set inputs {
  "north inputs"      {n_* s_ready}
  "west halo inputs"  {hw_in_* hw_out_ready}
  "east halo inputs"  {he_in_* he_out_ready}
  "ring inputs"       {ring_in_*}
  "scan inputs"       {scan_in*}
  "resets"            {rst_n ring_rst_n}
}
set outputs {
  "south outputs"     {s_* n_*_ready}
  "west halo outputs" {hw_out_* hw_in_ready}
  "east halo outputs" {he_out_* he_in_ready}
  "ring outputs"      {ring_out_*}
  "scan outputs"      {scan_out*}
}
# Chain 15 holds the ring_clk flops, so its two ports are groups of their own.
set chain_ports [get_ports {scan_in[15] scan_out[15]}]

set grouped {}
foreach {direction list} [list input $inputs output $outputs] {
  foreach {group patterns} $list {
    set ports {}
    foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
      if {$port ni $chain_ports} {
        lappend ports $port
      }
    }
    set members($group) $ports
    lappend grouped {*}$ports
  }
}
set "members(chain 15 input)" [get_ports {scan_in[15]}]
set "members(chain 15 output)" [get_ports {scan_out[15]}]
lappend grouped {*}$chain_ports

foreach port [get_ports *] {
  set count [llength [lsearch -all -exact $grouped $port]]
  if {$port ni $held && $count != 1} {
    fail "port [get_full_name $port] is in $count groups"
  }
}

# SLACK BY GROUP
# Hold is cut from both resets. Their late paths, recovery checks included, are bounded by
# set_max_delay.
foreach {group side} {
  "north inputs" from "west halo inputs" from "east halo inputs" from "ring inputs" from
  "scan inputs" from "chain 15 input" from "resets" from
  "south outputs" to "west halo outputs" to "east halo outputs" to "ring outputs" to
  "scan outputs" to "chain 15 output" to
} {
  if {![llength $members($group)]} {
    fail "$group: no port"
    continue
  }
  foreach {check delay property} {setup max slack_max hold min slack_min} {
    if {$group eq "resets" && $check eq "hold"} continue
    judge $group $check $delay [list -$side $members($group)]

    # A port without a timed path would hide a broken net.
    set names {}
    foreach port $members($group) {
      if {[get_property $port $property] eq "INF"} {
        lappend names [get_full_name $port]
      }
    }
    if {[llength $names]} {
      fail "$group $check: [llength $names] ports not timed, such as [join [lrange $names 0 4] {, }]"
    }
  }
}

finish
