set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNGATED CLOCK NETS
# Walk down from clk through buffers and inverters only. Each net keeps its parent net and
# whether it is inverted, so an SRAM is never hung behind a clock gate or on the wrong edge.
set root [[$block findBTerm clk] getNet]
set parent [dict create $root {}]
set inverted [dict create $root 0]
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $parent $next]} {
        dict set parent $next $net
        dict set inverted $next [expr {[dict get $inverted $net] ^ [string match INV* $master] ^
          [string match CKINV* $master]}]
        lappend pending $next
      }
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Time at which the clock edge leaves a net's driver, late, at the worst corner.
proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [get_property [get_ports clk] arrival_max_rise]
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
    arrival_max_rise]
}

proc distance {net x y} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$driver getAvgXY] ok x1 y1
  }
  return [expr {abs($x1 - $x) + abs($y1 - $y)}]
}

# REGISTERS OF EACH SRAM
# The registers that launch into an SRAM or capture from it, found through the logic.
set register_clock_pins [dict create]
set register_sta_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    dict set register_clock_pins $name [$inst findITerm [get_name [$pin port]]]
    dict set register_sta_pins $name $pin
  }
}
proc mean_arrival {registers} {
  upvar 1 register_sta_pins register_sta_pins
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [get_property [dict get $register_sta_pins $register] arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

set related [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set ends [concat [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]
  set registers [dict create]
  foreach pin $ends {
    set owner [get_full_name [$pin instance]]
    if {[dict exists $register_clock_pins $owner]} {
      dict set registers $owner 1
    }
  }
  dict set related $name [dict keys $registers]
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets a buffer of its own beside it, so that its 25 fF load stays off
# the register tree. The buffer hangs on the ungated, upright tree net whose edge lets the
# SRAM clock arrive 40 ps ahead of the mean of its registers, about one level above their
# leaves. That meets the SRAM's input hold with few delay cells and costs the read path
# nothing.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set ahead_target 40.0
set buffer_delay 20.0
set wire_delay [expr {[info exists ::env(SRAM_WIRE_DELAY)] ? $::env(SRAM_WIRE_DELAY) : 0.1}]
set distance_cost 0.05
set buffers [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name
  set sram_pin [[$block findInst $name] findITerm $pin_name]
  lassign [$sram_pin getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  dict set buffers $name $buffer
}
detailed_placement

# Candidates are the upright, ungated nets above the SRAM's own registers, whatever their
# distance, so that a level above the leaves can be reached.
proc ungated_net_of {net parent} {
  while {$net ne "NULL" && ![dict exists $parent $net]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $net
}
set candidates [dict create]
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set nets [dict create]
  foreach register [dict get $related $name] {
    set net [ungated_net_of [[dict get $register_clock_pins $register] getNet] $parent]
    while {$net ne "NULL" && $net ne {} && ![dict exists $nets $net]} {
      if {![dict get $inverted $net]} {
        dict set nets $net 1
      }
      set net [dict get $parent $net]
    }
  }
  dict set candidates $name [dict keys $nets]
}

# Input pins on a net other than the SRAM clock buffers, as the timer names them
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {_clock_(buffer|tap)$} [[$iterm getInst] getName]]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Distance from a point to the nearest pin of a net, and that pin's location
proc reach {net x y} {
  return [lindex [nearest_pin $net $x $y] 0]
}

proc nearest_pin {net x y} {
  set driver [driver_of $net]
  set best [list [distance $net $x $y] $x $y]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] ok x1 y1
    set best [list [lindex $best 0] $x1 $y1]
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x1 y1
    if {abs($x1 - $x) + abs($y1 - $y) < [lindex $best 0]} {
      set best [list [expr {abs($x1 - $x) + abs($y1 - $y)}] $x1 $y1]
    }
  }
  return $best
}

# NEARBY NETS
# With SRAM_TAP_REACH set, an SRAM hangs on any ungated, upright net with a pin within that
# many microns of its buffer, because the nets above its own registers can lie far across a
# tall core.
if {[info exists ::env(SRAM_TAP_REACH)]} {
  set reach_limit [expr {$::env(SRAM_TAP_REACH) * $dbu}]
  foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    lassign [[[dict get $buffers $name] findITerm Y] getAvgXY] ok x y
    set nearby {}
    dict for {net above} $parent {
      if {![dict get $inverted $net] && [reach $net $x $y] <= $reach_limit} {
        lappend nearby $net
      }
    }
    puts "cts_post: $name has [llength $nearby] ungated nets within $::env(SRAM_TAP_REACH) um"
    dict set candidates $name $nearby
  }
}

# TAPS
# A long branch hung straight on a tree net loads that net, and the subtree below it arrives
# late (21 ps for a 236 um branch in run 013). Each candidate is therefore also tried through
# a tap buffer at the net's nearest pin, which loads the net with one input.
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set taps [dict create]
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set tap [odb::dbInst_create $block $tap_master ${name}_clock_tap]
  set branch [odb::dbNet_create $block ${name}_clock_branch]
  $branch setSigType CLOCK
  [$tap findITerm Y] connect $branch
  $tap setPlacementStatus PLACED
  dict set taps $name [list $tap $branch]
}

proc hang {name net tapped} {
  upvar 1 buffers buffers taps taps
  set input [[dict get $buffers $name] findITerm A]
  lassign [dict get $taps $name] tap branch
  set tap_input [$tap findITerm A]
  foreach iterm [list $input $tap_input] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  if {$tapped} {
    lassign [[[dict get $buffers $name] findITerm Y] getAvgXY] ok x y
    lassign [nearest_pin $net $x $y] microns tap_x tap_y
    $tap setLocation $tap_x $tap_y
    $tap_input connect $net
    $input connect $branch
  } else {
    $input connect $net
  }
}

# The estimate ranks the candidates, and the few best are tried in turn on the placement,
# since a branch also loads the net that it hangs on. The delay that a branch adds to the
# net's other loads counts against it, ps for ps, because it delays a whole subtree.
set trials 6
set load_cost 1.0
estimate_parasitics -placement
set arrivals [dict create]
foreach net [lsort -unique [concat {*}[dict values $candidates]]] {
  dict set arrivals $net [net_arrival $net]
}
# A second pass chooses again, once every SRAM hangs on the tree.
foreach pass {1 2} {
  foreach entry $::sram_clock_pins {
    lassign $entry name pin_name
    set input [[dict get $buffers $name] findITerm A]
    lassign [[[dict get $buffers $name] findITerm Y] getAvgXY] ok x y
    set wanted [expr {[mean_arrival [dict get $related $name]] - $ahead_target - $buffer_delay}]
    set ranked {}
    foreach net [dict get $candidates $name] {
      set microns [expr {double([reach $net $x $y]) / $dbu}]
      lappend ranked [list $net [expr {abs([dict get $arrivals $net] + $wire_delay * $microns -
        $wanted) + $distance_cost * $microns}] $microns]
    }
    set tried [lrange [lsort -real -index 1 $ranked] 0 [expr {$trials - 1}]]
    foreach iterm [list $input [[lindex [dict get $taps $name] 0] findITerm A]] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    estimate_parasitics -placement
    set unloaded [dict create]
    foreach candidate $tried {
      foreach load [load_pins [lindex $candidate 0]] {
        dict set unloaded $load [get_property [get_pins $load] arrival_max_rise]
      }
    }

    set choice {}
    foreach trial [concat {*}[lmap candidate $tried {list [concat $candidate 0] [concat $candidate 1]}]] {
      lassign $trial net rank microns tapped
      hang $name $net $tapped
      estimate_parasitics -placement
      set ahead [expr {[mean_arrival [dict get $related $name]] -
        [get_property [get_pins $name/$pin_name] arrival_max_rise]}]
      set added 0.0
      foreach load [load_pins $net] {
        set added [expr {max($added, [get_property [get_pins $load] arrival_max_rise] -
          [dict get $unloaded $load])}]
      }
      set cost [expr {abs($ahead - $ahead_target) + $distance_cost * $microns + $load_cost * $added}]
      puts [format "cts_post: pass %d %-40s try %-28s %-6s %5.0f um, %5.1f ps ahead, %4.1f ps added" \
        $pass $name [$net getName] [expr {$tapped ? "tapped" : "direct"}] $microns $ahead $added]
      if {$choice eq {} || $cost < [lindex $choice 1]} {
        set choice [list $net $cost $tapped]
      }
    }
    hang $name [lindex $choice 0] [lindex $choice 2]
  }
}
dict for {name entry} $taps {
  lassign $entry tap branch
  if {[[$tap findITerm A] getNet] eq "NULL"} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $branch
  } else {
    puts "cts_post: $name hangs on its tree net through [$tap getName]"
  }
}
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name
  set ahead [expr {[mean_arrival [dict get $related $name]] -
    [get_property [get_pins $name/$pin_name] arrival_max_rise]}]
  puts [format "cts_post: %-40s SRAM clock %5.1f ps ahead of its registers" $name $ahead]
}

# SCAN CHAINS
# The chains were stitched by location before the tree stood, so many hops joined flops
# under different clock gates, whose skew then needed hold cells. They are ordered again
# by gate, leaf and location.
source [file join [file dirname [info script]] scan_reorder.tcl]

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(MBC_SDC_FILE)

# The flow leaves scan_en free so that the shift paths get hold repair. Its setup into the
# ring_clk registers against the one-period crossing bound is not real: scan_en is held low
# in operation, and shift mode runs both clocks at 100 MHz.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
estimate_parasitics -placement

# SPARE FLOPS
# The tree builder stops on a dont_touch flop, so the spare flops get theirs only now. Their
# clock pins sit on their cluster's tie net, which is why the tree never took them as sinks.
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+_flop[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# REPAIR
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

# HOLD CELLS INTO THE SRAMS
# Count the new buffers that stand in a chain right before an SRAM input.
set added 0
set into_srams [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
foreach entry $::sram_clock_pins {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL" && ![dict exists $cells_before [[$driver getInst] getName]]} {
      dict set into_srams [[$driver getInst] getName] 1
      set net [input_net_of [$driver getInst]]
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    }
  }
}
puts "cts_post: $added cells added by repair, [dict size $into_srams] of them before SRAM inputs"
report_worst_slack -max
report_worst_slack -min
report_tns
