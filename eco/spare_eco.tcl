define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PINS BY NAME
# Names in the description are written without the escapes of the database, and * may stand
# for the suffix that synthesis gives a register.
proc find_pin {block text} {
  lassign [split $text /] pattern pin
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spare_eco: $text matches [llength $found] instances"
  }
  set iterm [[lindex $found 0] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_eco: [[lindex $found 0] getName] has no pin $pin"
  }
  return $iterm
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# DESCRIPTION
set nets [dict create]
set gates {}
set moves {}
set handle [open $::env(ECO_CHANGE)]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    net {
      set iterm [find_pin $block [lindex $words 2]]
      if {[$iterm getNet] eq "NULL"} {
        error "spare_eco: [lindex $words 2] is on no net"
      }
      dict set nets [lindex $words 1] [$iterm getNet]
    }
    gate {
      lappend gates [lrange $words 1 end]
    }
    pin {
      lappend moves [lrange $words 1 end]
    }
    layers {
      # A range alone holds every new net; a range with names holds those new nets, after that.
      if {[llength $words] == 2} {
        set new_net_layers [lindex $words 1]
      } else {
        lappend named_net_layers [lindex $words 1] [lrange $words 2 end]
      }
    }
    default {
      error "spare_eco: unknown line '$line'"
    }
  }
}
close $handle

# SPARES
# A spare is free while every input sits on a net of its own cluster's tie cells and its output
# is open.
proc tied {net cluster} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "${cluster}_tie_*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set spares {}
set handle [open $::env(SPARE_LIST)]
while {[gets $handle line] >= 0} {
  lassign $line name master cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_eco: spare $name is missing"
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set free 0 }
    } elseif {![tied $net $cluster]} {
      set free 0
    }
  }
  if {$free} {
    lappend spares [list $name $master $cluster]
  }
}
close $handle
puts "spare_eco: [llength $spares] free spares"

# CHOICE
# Each gate takes the nearest free spare of its kind, seen from the pins that it joins: the
# drivers of its inputs and the pins that its output takes over. Gates come in the order of the
# description, so a gate fed by new gates is placed after them.
set chosen [dict create]
set drivers [dict create]
foreach gate $gates {
  set kind [lindex $gate 0]
  set points {}
  foreach connection [lrange $gate 1 end] {
    lassign [split $connection =] pin net
    if {$pin eq "near"} {
      set points [list [location [[find_pin $block $net] getInst]]]
      break
    }
    if {[dict exists $nets $net]} {
      foreach iterm [[dict get $nets $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [location [$iterm getInst]]
        }
      }
    } elseif {[dict exists $drivers $net]} {
      lappend points [location [dict get $drivers $net]]
    }
    foreach move $moves {
      if {[lindex $move 1] eq $net} {
        lappend points [location [[find_pin $block [lindex $move 0]] getInst]]
      }
    }
  }
  if {$points eq {}} {
    error "spare_eco: gate $gate joins no pin of the layout"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  set best_distance 0
  foreach spare $spares {
    lassign $spare name master
    if {![string match "${kind}_*" $master] || [dict exists $chosen $name]} continue
    lassign [location [$block findInst $name]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_eco: no free spare of kind $kind"
  }
  dict set chosen $best $gate
  set inst [$block findInst $best]
  foreach connection [lrange $gate 1 end] {
    lassign [split $connection =] pin net
    if {$pin eq "near"} continue
    if {[[$inst findITerm $pin] isOutputSignal]} {
      dict set drivers $net $inst
    }
  }
  puts [format "spare_eco: %-8s %-26s %s, %.1f um from its pins" $kind $best [lrange $gate 1 end] \
    [expr {double($best_distance) / $dbu}]]
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# EDITS
# The router's own commands for routing the changed nets alone stand in a hook of the tool
# setup, which gives eco_route_begin, called before the edits, and eco_route_nets.
source $::env(ECO_ROUTE_HOOK)
eco_route_begin

# New nets take the ECO's name as a prefix. The tie nets that lose a pin, and every net that
# gains or loses one, are the only nets routed again.
set prefix $::env(ECO_NAME)
set touched [dict create]
# dont_touch is lifted for the edit alone, so that the router's repairs keep off the spares.
dict for {name gate} $chosen {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach connection [lrange $gate 1 end] {
    lassign [split $connection =] pin net_name
    if {$pin eq "near"} continue
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      set keep [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $keep
    }
    if {[dict exists $nets $net_name]} {
      set net [dict get $nets $net_name]
    } else {
      set net [$block findNet ${prefix}_$net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_$net_name]
        dict set nets $net_name $net
      }
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch 1
}
foreach move $moves {
  lassign $move text net_name
  set iterm [find_pin $block $text]
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  $iterm disconnect
  if {![dict exists $nets $net_name]} {
    error "spare_eco: pin $text goes to $net_name, which no gate drives"
  }
  $iterm connect [dict get $nets $net_name]
}
puts "spare_eco: [dict size $touched] nets changed: [lsort [dict keys $touched]]"

# ROUTING
set new_nets {}
foreach name [dict keys $touched] {
  if {[string match ${prefix}_* $name]} {
    lappend new_nets $name
  }
}
# Pairs of a layer range and the new nets that keep to it; a later pair overrides an earlier one.
set net_layers {}
if {[info exists new_net_layers]} {
  # Every rerouted net keeps to the patch's layers, the nets that only gain a pin too, so that
  # the layers above stay as the base left them.
  set_routing_layers -signal $new_net_layers
  lappend net_layers $new_net_layers $new_nets
}
if {[info exists named_net_layers]} {
  foreach {range names} $named_net_layers {
    set held {}
    foreach name $names {
      if {[lsearch -exact $new_nets ${prefix}_$name] < 0} {
        error "spare_eco: layers $range names $name, which is no new net"
      }
      lappend held ${prefix}_$name
    }
    lappend net_layers $range $held
  }
}
eco_route_nets [lsort [dict keys $touched]] $net_layers $::env(ECO_REPORT_DIR)/route_drc.rpt
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# SPARE LIST
# The base's list again, with each spare marked used or unused, and a used one's connections.
set handle [open $::env(SPARE_LIST)]
set list_out [open $::env(ECO_REPORT_DIR)/spares.txt w]
while {[gets $handle line] >= 0} {
  set name [lindex $line 0]
  if {![dict exists $chosen $name]} {
    puts $list_out "$line unused"
    continue
  }
  set connections {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend connections "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  puts $list_out "$line used [lsort $connections]"
}
close $handle
close $list_out

# RESULT
write_db $::env(ECO_RESULT).odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULT).def
write_verilog $::env(ECO_RESULT).v
