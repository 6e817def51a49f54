foreach file $::env(LIB_FILES) {
  read_liberty $file
}
set design $::env(HOLD_DESIGN)
read_db $design
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

source [file join [file dirname [info script]] hold_classes.tcl]

# WORST PATH THROUGH EACH HOLD CELL
# Each end is kept once, with the worst path that passes one of its hold cells. Times in ps.
proc clock_net_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [get_name [$pin port]]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

set ends [dict create]
set cells_of_end [dict create]
foreach inst $holds {
  set name [$inst getName]
  set paths [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1]
  if {![llength $paths]} {
    error "hold_causes: no timed path through $name"
  }
  set path [lindex $paths 0]
  set end [get_full_name [$path pin]]
  dict lappend cells_of_end $end $name
  if {[dict exists $ends $end] && [dict get $ends $end slack] <= [sta::time_sta_ui [$path slack]]} {
    continue
  }
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set held 0.0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[regexp {^hold[0-9]+/Y$} [get_full_name $pin]] && $previous ne {}} {
      set held [expr {$held + $arrival - $previous}]
    }
    set previous $arrival
  }
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set required [sta::time_sta_ui [$path data_required_time]]
  set capture [sta::time_sta_ui [$path target_clk_delay]]
  set margin [sta::time_sta_ui [$path margin]]
  set crpr [expr {abs([sta::time_sta_ui [$path check_crpr]])}]
  set start_pin [get_property [lindex $points 0] pin]
  set launch_net port
  if {![$start_pin is_top_level_port]} {
    set start_inst [$block findInst [get_full_name [$start_pin instance]]]
    foreach iterm [$start_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set launch_net [[$iterm getNet] getName]
        set clock_pin [get_pins [$start_inst getName]/[[$iterm getMTerm] getName]]
        set launch [get_property $clock_pin arrival_min_rise]
      }
    }
  }
  set capture_net ""
  set capture_path [$path target_clk_path]
  if {$capture_path ne "NULL"} {
    set capture_net [clock_net_of [$capture_path pin]]
  }
  dict set ends $end [dict create class [dict get $hold_class $name] \
    slack [sta::time_sta_ui [$path slack]] margin $margin crpr $crpr \
    uncertainty [expr {$required - $capture - $margin + $crpr}] \
    launch $launch capture $capture held $held data [expr {$arrival - $launch - $held}] \
    same_leaf [expr {$launch_net eq $capture_net}]]
}

# SUMMARY BY CLASS
# Need is the delay that the end lacked without its hold cells. The derate is what the 5 %
# early and late factors add to the launch and capture clocks, less the pessimism removed.
proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set hold_margin $::env(HOLD_MARGIN)
puts [format "hold_causes: %-7s %5s %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s" class cells ends \
  missed padded need skew derate hold unc data held slack crpr "same"]
foreach class {north halo scan ring sram other} {
  set rows {}
  set cells [dict get $counts $class]
  dict for {end row} $ends {
    if {[dict get $row class] eq $class} {
      lappend rows $row
    }
  }
  if {![llength $rows]} {
    continue
  }
  foreach key {slack margin crpr uncertainty launch capture held data same_leaf} {
    set $key [mean [lmap row $rows {dict get $row $key}]]
  }
  set missed 0
  set padded 0
  foreach row $rows {
    set bare [expr {[dict get $row slack] - [dict get $row held]}]
    if {$bare < 0} {
      incr missed
    } elseif {$bare < $::hold_margin} {
      incr padded
    }
  }
  set derate [expr {$capture - $capture / 1.05 + $launch / 0.95 - $launch - $crpr}]
  puts [format "hold_causes: %-7s %5d %5d %6d %6d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.2f" \
    $class $cells [llength $rows] $missed $padded [expr {$held - $slack}] [expr {$capture - $launch}] $derate \
    $margin $uncertainty $data $held $slack $crpr $same_leaf]
}
