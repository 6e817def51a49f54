set corner $::env(CHECK_CORNER)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set spread_max $::env(PORT_SPREAD_MAX)

# REGISTER ARRIVALS
# Latest arrival of the rising edge at each register's clock pin, by clock. SRAM clock pins
# are fed early on purpose and are listed apart. With CLOCK_SINKS_ALL set they count as sinks
# of clk too, and the limits hold at every corner.
set all_sinks [info exists ::env(CLOCK_SINKS_ALL)]
set arrivals [dict create]
set srams {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
  if {[$master isBlock]} {
    lappend srams [list [get_full_name $cell] $arrival]
    if {!$all_sinks} {
      continue
    }
  }
  foreach clock $clocks {
    dict set arrivals [get_name $clock] [get_full_name $pin] $arrival
  }
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port.
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[dict exists $data_pins [get_full_name $pin]]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

# FIGURES
set failed 0
puts [format "%-10s %-8s %6s %8s %8s %8s %8s %8s %s" \
  corner clock pins "min ps" "mean ps" "max ps" "skew ps" "port ps" "worst port register"]
dict for {clock pins} $arrivals {
  set values [dict values $pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0
  set worst -
  dict for {pin arrival} $pins {
    set owner [file dirname $pin]
    if {[dict exists $port_registers $owner] && abs($arrival - $mean) > $spread} {
      set spread [expr {abs($arrival - $mean)}]
      set worst $owner
    }
  }
  puts [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %s" \
    $corner $clock [llength $values] $low $mean $high [expr {$high - $low}] $spread $worst]
  if {$clock eq "clk"} {
    set core_mean $mean
  }

  # The limits hold at the slow corner, for the core clock.
  if {($corner ne "slow" && !$all_sinks) || $clock ne "clk"} {
    continue
  }
  if {$high > $insertion_max} {
    puts "FAIL: $clock insertion [format %.1f $high] ps over $insertion_max ps"
    set failed 1
  }
  if {$high - $low > $skew_max} {
    puts "FAIL: $clock skew [format %.1f [expr {$high - $low}]] ps over $skew_max ps"
    set failed 1
  }
  if {$spread > $spread_max} {
    puts "FAIL: $clock port register $worst [format %.1f $spread] ps from the mean, over $spread_max ps"
    set failed 1
  }
}

# SRAM CLOCK PINS
foreach sram [lsort -index 0 $srams] {
  lassign $sram name arrival
  puts [format "%-10s SRAM     %-40s %8.1f ps, %6.1f ps ahead of the clk mean" \
    $corner $name $arrival [expr {$core_mean - $arrival}]]
}

if {$failed} {
  puts "check_clock_tree: FAIL at the $corner corner"
  exit 1
}
puts "check_clock_tree: pass at the $corner corner"
