set corner $::env(CHECK_CORNER)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set spread_max $::env(PORT_SPREAD_MAX)
set block [ord::get_db_block]
set failed 0

# CLOCK SINKS
# Latest arrival of the rising edge at every clock pin that a clock reaches, the SRAMs'
# included. The SRAMs are fed early on purpose, but they are sinks of the tree like any
# register, so they count in insertion and skew. The mean that the port budgets refer to
# leaves them out, as sign-off's does.
set arrivals [dict create]
set register_arrivals [dict create]
set srams [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "FAIL: no arrival at [get_full_name $pin] ($arrival)"
    set failed 1
    continue
  }
  set is_sram [[[$block findInst $name] getMaster] isBlock]
  if {$is_sram} {
    dict set srams $name $arrival
  }
  foreach clock $clocks {
    dict set arrivals [get_name $clock] [get_full_name $pin] $arrival
    if {!$is_sram} {
      dict set register_arrivals [get_name $clock] [get_full_name $pin] $arrival
    }
  }
}

# Every SRAM must be a sink of clk.
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $srams $name]} {
      puts "FAIL: no clock reaches the clock pin of SRAM $name"
      set failed 1
    }
  }
}
if {![dict exists $arrivals clk]} {
  puts "FAIL: clk reaches no clock pin"
  puts "check_clock_tree: FAIL at the $corner corner"
  exit 1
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
# Sinks, earliest and latest arrival and skew over every sink; mean, latest arrival and port
# spread over the registers alone.
puts [format "%-8s %-8s %6s %5s %8s %8s %8s %9s %8s %8s %s" \
  corner clock sinks srams "min ps" "max ps" "skew ps" "reg mean" "reg max" "port ps" "worst port register"]
dict for {clock pins} $arrivals {
  set values [dict values $pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]
  set sram_sinks 0
  dict for {pin arrival} $pins {
    if {[dict exists $srams [file dirname $pin]]} {
      incr sram_sinks
    }
  }
  set registers [dict get $register_arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set spread 0
  set worst -
  dict for {pin arrival} $registers {
    set owner [file dirname $pin]
    if {[dict exists $port_registers $owner] && abs($arrival - $mean) > $spread} {
      set spread [expr {abs($arrival - $mean)}]
      set worst $owner
    }
  }
  set register_high [tcl::mathfunc::max {*}[dict values $registers]]
  puts [format "%-8s %-8s %6d %5d %8.1f %8.1f %8.1f %9.1f %8.1f %8.1f %s" \
    $corner $clock [llength $values] $sram_sinks $low $high $skew $mean $register_high $spread $worst]
  if {$clock eq "clk"} {
    set core_mean $mean
  }

  # The limits hold for the core clock at every corner.
  if {$clock ne "clk"} {
    continue
  }
  if {$sram_sinks != $sram_count} {
    puts "FAIL: clk reaches $sram_sinks of $sram_count SRAM clock pins"
    set failed 1
  }
  if {$high > $insertion_max} {
    puts "FAIL: $clock insertion [format %.1f $high] ps over $insertion_max ps"
    set failed 1
  }
  if {$skew > $skew_max} {
    puts "FAIL: $clock skew [format %.1f $skew] ps over $skew_max ps"
    set failed 1
  }
  if {$spread > $spread_max} {
    puts "FAIL: $clock port register $worst [format %.1f $spread] ps from the mean, over $spread_max ps"
    set failed 1
  }
}

# SRAM CLOCK PINS
dict for {name arrival} [lsort -stride 2 -index 0 $srams] {
  puts [format "%-8s SRAM     %-40s %8.1f ps, %6.1f ps ahead of the register mean" \
    $corner $name $arrival [expr {$core_mean - $arrival}]]
}
puts "$corner: $unclocked register clock pins reached by no clock"

if {$failed} {
  puts "check_clock_tree: FAIL at the $corner corner"
  exit 1
}
puts "check_clock_tree: pass at the $corner corner"
