if {[file extension $::env(CHECK_DESIGN)] eq ".odb"} {
  read_db $::env(CHECK_DESIGN)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

# UTILIZATION
# The outline is sized for 48%. Taps and placement repair add a few points, so a placed
# database may lie higher than a floorplan.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 46.0 || $utilization > 54.0} {
  miss [format "utilization %.1f%% lies outside 46%% to 54%%" $utilization]
}

# KEEP-OUTS
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo_x && [$box xMin] < [$keep_out xMax] + $halo_x &&
        [$box yMax] > [$keep_out yMin] - $halo_y && [$box yMin] < [$keep_out yMax] + $halo_y} {
      miss "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# SRAM COLUMNS AND ORIENTATION
# Columns from west to east: A outer (MY), A inner (R0), B inner (MY), B outer (R0). The
# three-high stack of each reference (even j) stands in the outer columns in the stacked
# arrangement and in the inner ones in the middle arrangement. Counted from the top, every
# second SRAM is flipped vertically (R180 or MX) in the stacked arrangement, and every SRAM
# below the first in the middle one.
set reach $::env(REACH)
set arrangement $::env(SRAM_ARRANGEMENT)
if {$arrangement ni {stacked middle}} {
  error "check_floorplan.tcl: SRAM_ARRANGEMENT is $arrangement, not stacked or middle"
}
if {[llength $macros] != 2 * ($reach + 1)} {
  miss "[llength $macros] SRAMs, REACH $reach needs [expr {2 * ($reach + 1)}]"
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set columns {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [string map {\\ {}} [$macro getName]]
  if {[$box xMin] == [$core xMin]} {
    set column 0
  } elseif {[$box xMax] == $centre} {
    set column 1
  } elseif {[$box xMin] == $centre} {
    set column 2
  } elseif {[$box xMax] == [$core xMax]} {
    set column 3
  } else {
    miss "$name stands in no column"
    continue
  }
  if {![regexp {(?:^|[./])g_([ab])\[([0-9]+)\][./]} $name -> reference index]} {
    miss "$name lies in no g_a\[j\] or g_b\[j\]"
    continue
  }
  if {($reference eq "a") != ($column < 2)} {
    miss "$name stands in column $column, on the other reference's side"
  }
  set outer [expr {$column == 0 || $column == 3}]
  if {($index % 2 == 0) != ($outer == ($arrangement eq "stacked"))} {
    miss "$name stands in column $column, not in its reference's [expr {$index % 2 ? {two} : {three}}]-high stack"
  }
  dict lappend columns $column [list [$box yMin] $macro]
}
dict for {column stack} $columns {
  set mirrored [expr {$column % 2 == 0}]
  set row 0
  foreach entry [lsort -integer -decreasing -index 0 $stack] {
    set macro [lindex $entry 1]
    set flipped [expr {$arrangement eq "middle" ? $row > 0 : $row % 2}]
    set expected [lindex {{R0 MX} {MY R180}} $mirrored $flipped]
    if {[$macro getOrient] ne $expected} {
      miss "[$macro getName] is [$macro getOrient], row $row of column $column needs $expected"
    }
    incr row
  }
}

# SRAM PINS ON M4 TRACKS
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
foreach macro $macros {
  set off 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre_y - $origin) % $step} {
      incr off
    }
  }
  if {$off} {
    miss "[$macro getName] has $off signal pins off the M4 tracks"
  }
}

# PIN SIDES
set sides {
  {^(n_|clk$|ring_clk$|rst_n$|ring_rst_n$|scan_in|scan_en$|test_mode$)} north
  {^(s_|scan_out)} south
  {^(hw_|ring_in_)} west
  {^(he_|ring_out_)} east
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set bpin [lindex [$bterm getBPins] 0]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    miss "$name is not on the die edge"
    continue
  }
  set expected ""
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$side ne $expected} {
    miss "$name is on the $side edge, expected $expected"
  }
  dict set pins $name [list $side $layer [$box yMin] [$box yMax]]
}

# WEST AND EAST MIRRORED
dict for {name pin} $pins {
  if {![regexp {^(hw_|ring_in_)} $name]} continue
  set partner [string map {hw_in_ he_out_ hw_out_ he_in_ ring_in_ ring_out_} $name]
  if {![dict exists $pins $partner]} {
    miss "$name has no partner $partner"
  } elseif {[lrange [dict get $pins $partner] 1 end] ne [lrange $pin 1 end]} {
    miss "$partner is at [lrange [dict get $pins $partner] 1 end], $name at [lrange $pin 1 end]"
  }
}

# ROUTING LAYERS
set top_level [[$tech findLayer M7] getRoutingLevel]
set setting [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$setting eq "NULL" || [$setting getRoutingLevel] > $top_level} {
  miss "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) lies above M7"
}
dict for {name pin} $pins {
  if {[[$tech findLayer [lindex $pin 1]] getRoutingLevel] > $top_level} {
    miss "$name is on [lindex $pin 1], above M7"
  }
}

# REGISTERED PORTS
source [file join [file dirname [info script]] .. .. flow port_registers.tcl]
foreach message [port_driver_misses $block] {
  miss $message
}

# SCAN CHAINS
# The chains as the database connects them, against every flop of the netlist. Only the
# exceptions listed in scan_procs.tcl may stay out.
source [file join [file dirname [info script]] .. .. flow scan_procs.tcl]
foreach message [check_scan_chains $::env(SPARE_LIST)] {
  miss $message
}

if {$::misses} {
  puts "floorplan check: $::misses misses"
  exit 1
}
puts "floorplan check: passed"
