set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set table $::env(CHECK_TABLE)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}

# DESIGN
# The layout side times the routed block with its parasitics. The model side times one
# instance of the Liberty view in a harness whose ports meet the view's pins one to one.
if {$side eq "layout"} {
  read_db $::env(CHECK_DESIGN)
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_VIEW)
  read_verilog $::env(CHECK_HARNESS)
  link_design mbc_view_check
}

# CONSTRAINTS
# Both sides get the same bare constraints: no driver, derate or uncertainty, and every port
# timed from the clock's edge at its own port, so that each figure is the arc itself.
set periods {clk 1000.0 ring_clk 10000.0}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk
set_case_analysis 0 [get_ports test_mode]
set_load 10 [get_ports -filter "direction == output" {n_* s_* scan_out*}]
set_load 4 [get_ports -filter "direction == output" {hw_* he_* ring_out_*}]

# The block's constraints leave the resets' removal unchecked, so the views carry no hold arc
# for them. Their setup arcs, recovery and the paths through the reset logic, are compared.
set resets {rst_n ring_rst_n}
set_false_path -hold -from [get_ports $resets]

set ring_ports [lmap port [get_ports {ring_in_* ring_out_* ring_rst_n scan_in[15] scan_out[15]}] {get_full_name $port}]
set clock_ports [dict keys $periods]
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set clock [expr {$name in $ring_ports ? "ring_clk" : "clk"}]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend ports [list $name $direction $clock $port]
}

# PORT FIGURES
# Input: setup and hold at the pin. Output: latest and earliest clock to output. The worst
# path is taken over every path group, since a reset reaches both recovery checks and data pins.
proc worst {delay args} {
  lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0
}

set figures [dict create]
foreach entry $ports {
  lassign $entry name direction clock port
  set period [dict get $periods $clock]
  if {$direction eq "input"} {
    set late [worst max -from $port]
    set early [worst min -from $port]
    if {$late ne ""} {
      dict set figures "$name setup" [expr {$period - [get_property $late slack]}]
    }
    if {$early ne ""} {
      dict set figures "$name hold" [expr {-[get_property $early slack]}]
    }
  } else {
    set late [worst max -to $port]
    set early [worst min -to $port]
    if {$late ne ""} {
      dict set figures "$name clock_to_output_max" [get_property $late arrival]
    }
    if {$early ne ""} {
      dict set figures "$name clock_to_output_min" [get_property $early arrival]
    }
  }
}

# CLOCK TREE FIGURES
# The layout side takes the latest and earliest arrival of each edge over every clock pin
# that the clock reaches, the SRAMs' included. The model side reads the view's
# max_clock_tree_path and min_clock_tree_path arcs as the timer applies them at the pin, at
# the zero transition of an undriven port.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

if {$side eq "layout"} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      lassign [$clock waveform] rise_time fall_time
      foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {![finite $late] || ![finite $early]} {
          error "check_views: no $edge arrival of $name at [get_full_name $pin]"
        }
        set edge_time [sta::time_sta_ui [set ${edge}_time]]
        dict lappend sinks "$name max_clock_tree_path_$edge" [expr {$late - $edge_time}]
        dict lappend sinks "$name min_clock_tree_path_$edge" [expr {$early - $edge_time}]
      }
    }
  }
  dict for {key values} $sinks {
    set pick [expr {[string match "* max_*" $key] ? "max" : "min"}]
    dict set figures $key [tcl::mathfunc::$pick {*}$values]
  }
} else {
  foreach clock $clock_ports {
    tee -variable report [list report_clock_latency -include_internal_latency -digits 3 -clock $clock]
    set edge ""
    foreach line [split $report "\n"] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
        set edge [expr {$from eq $to ? $from : ""}]
      } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
        dict set figures "$clock min_clock_tree_path_$edge" $early
        dict set figures "$clock max_clock_tree_path_$edge" $late
        set edge ""
      }
    }
  }
}

# LAYOUT SIDE
if {$side eq "layout"} {
  set handle [open $table w]
  dict for {key value} $figures {
    puts $handle [format "%s %.2f" $key $value]
  }
  close $handle
  puts "check_views: $corner, [dict size $figures] figures of the routed block in $table"
  exit
}

# COMPARISON
set limit $::env(CHECK_LIMIT)
set layout [dict create]
set handle [open $table]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    error "check_views: unreadable line in $table: $line"
  }
  lassign $line name kind value
  dict set layout "$name $kind" $value
}
close $handle

# Every port but test_mode, which case analysis holds, must have a figure on the layout side,
# and each clock its four clock tree figures.
set failures {}
set timed [dict create]
foreach key [dict keys $layout] {
  dict set timed [lindex $key 0] 1
}
foreach entry $ports {
  set name [lindex $entry 0]
  if {$name ne "test_mode" && ![dict exists $timed $name]} {
    lappend failures "$name: no figure of the routed block"
  }
}
foreach clock $clock_ports {
  foreach kind {max_clock_tree_path min_clock_tree_path} {
    foreach edge {rise fall} {
      if {![dict exists $layout "$clock ${kind}_$edge"]} {
        lappend failures "$clock ${kind}_$edge: no figure of the routed block"
      }
    }
  }
}

# Every figure's gap goes into a table beside the layout's.
set worst_gap 0.0
set worst_key ""
set shown {}
set gaps [open [file rootname $table]_gaps.txt w]
puts $gaps [format "%-40s %10s %10s %8s" figure "view ps" "layout ps" "gap ps"]
dict for {key value} $layout {
  if {![dict exists $figures $key]} {
    lappend failures "$key: no arc in the view (layout [format %.1f $value] ps)"
    continue
  }
  set gap [expr {abs([dict get $figures $key] - $value)}]
  puts $gaps [format "%-40s %10.2f %10.2f %8.2f" $key [dict get $figures $key] $value $gap]
  if {$gap > $worst_gap} {
    set worst_gap $gap
    set worst_key $key
  }
  if {[lindex $key 0] in [concat $clock_ports $resets test_mode]} {
    lappend shown [format "check_views: %s, %-34s view %8.2f ps, layout %8.2f ps, off by %5.2f ps" \
      $corner $key [dict get $figures $key] $value $gap]
  }
  if {$gap > $limit} {
    lappend failures [format "%s: view %.1f ps, layout %.1f ps, off by %.1f ps" $key \
      [dict get $figures $key] $value $gap]
  }
}
close $gaps
dict for {key value} $figures {
  if {![dict exists $layout $key]} {
    lappend failures [format "%s: arc of %.1f ps in the view, none in the layout" $key $value]
  }
}

foreach line $shown {
  puts $line
}
set test_mode_figures [lsearch -all -inline -index 0 [concat [dict keys $layout] [dict keys $figures]] test_mode]
if {![llength $test_mode_figures]} {
  puts "check_views: $corner, test_mode has no arc on either side under case analysis"
}
puts [format "check_views: %s, %d figures, worst gap %.2f ps (%s), limit %.1f ps" $corner \
  [dict size $layout] $worst_gap $worst_key $limit]
foreach failure [lrange $failures 0 19] {
  puts "check_views: $failure"
}
if {[llength $failures]} {
  puts "check_views: FAIL, [llength $failures] figures outside the limit at $corner"
  exit 1
}
puts "check_views: PASS at $corner"
