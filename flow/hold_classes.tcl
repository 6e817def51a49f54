set north [[$block getDieArea] yMax]

# HOLD CELLS
# repair_timing -hold names every buffer it inserts hold<n>, in the flow's stages and in the
# ECO round alike. The spare cells (spare_c<n>_<kind>) include delay cells of the same master
# but are never counted.
set holds {}
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds $inst
  }
}

# The pair's flow repairs no timing, so HOLD_CELLS_MIN=0 lets its own level count none.
set minimum 1
if {[info exists ::env(HOLD_CELLS_MIN)]} {
  set minimum $::env(HOLD_CELLS_MIN)
}
if {[llength $holds] < $minimum} {
  error "hold_cells: [llength $holds] hold cells (hold<n>) in $design, at least $minimum expected"
}

# PORT CLASSES
# scan_out counts with scan shift, as scan_in does. Ring ports have a class of their own.
# Any other input at the north edge is a north input, whatever its name.
proc port_class {bterm} {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)} $name]} {
    return scan
  }
  if {[regexp {^h[we]_(in|out)_} $name]} {
    return halo
  }
  if {[regexp {^ring_(in|out)_} $name]} {
    return ring
  }
  if {[$bterm getIoType] eq "INPUT" && [[$bterm getBBox] yMax] >= $::north} {
    return north
  }
  return other
}

# REPEATERS
# Buffers and inverters, hold cells among them: one signal in, one out, no state.
set repeaters [dict create]

proc is_repeater {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::repeaters $name]} {
    set pins [dict create INPUT 0 OUTPUT 0 INOUT 0]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict incr pins [$mterm getIoType]
      }
    }
    dict set ::repeaters $name [expr {![$master isBlock] && ![$master isSequential]
      && [dict get $pins INPUT] == 1 && [dict get $pins OUTPUT] == 1 && [dict get $pins INOUT] == 0}]
  }
  return [dict get $::repeaters $name]
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "hold_cells: [$inst getName] has its [[$iterm getMTerm] getName] pin open"
    }
    return $net
  }
  error "hold_cells: [$inst getName] has no $direction pin"
}

# CHAIN START
# Back through hold cells and other repeaters (the port buffers among them) to the port or
# cell that drives the chain.
set sources [dict create]

proc source_class {net} {
  if {[dict exists $::sources $net]} {
    set class [dict get $::sources $net]
    if {$class eq "tracing"} {
      error "hold_cells: net [$net getName] lies on a loop of repeaters"
    }
    return $class
  }
  dict set ::sources $net tracing
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    error "hold_cells: net [$net getName] has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] kind object
  if {$kind eq "port"} {
    set class [port_class $object]
  } elseif {[is_repeater [$object getInst]]} {
    set class [source_class [signal_net [$object getInst] INPUT]]
  } else {
    set class cell
  }
  dict set ::sources $net $class
  return $class
}

# CHAIN END
# Forward through hold cells and other repeaters to the pins and ports that take the signal.
# The result is the set of special ends among them: scan-in pins of scan flops, SRAM inputs,
# scan, halo and ring output ports.
set sinks [dict create]

proc sink_classes {net} {
  if {[dict exists $::sinks $net]} {
    set classes [dict get $::sinks $net]
    if {$classes eq "tracing"} {
      error "hold_cells: net [$net getName] lies on a loop of repeaters"
    }
    return $classes
  }
  dict set ::sinks $net tracing
  set classes {}
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
      lappend classes [port_class $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend classes {*}[sink_classes [signal_net $inst OUTPUT]]
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
      lappend classes scan
    } elseif {[[$inst getMaster] isBlock]} {
      lappend classes sram
    }
  }
  if {!$loads} {
    error "hold_cells: net [$net getName] has no load"
  }
  set classes [lsort -unique $classes]
  dict set ::sinks $net $classes
  return $classes
}

# CLASSES
# The start decides first, then the end.
set counts [dict create north 0 halo 0 scan 0 ring 0 sram 0 other 0]
set hold_class [dict create]
foreach inst $holds {
  if {![is_repeater $inst]} {
    error "hold_cells: [$inst getName] ([[$inst getMaster] getName]) is no buffer"
  }
  set start [source_class [signal_net $inst INPUT]]
  set ends [sink_classes [signal_net $inst OUTPUT]]
  if {$start in {north halo scan ring}} {
    set class $start
  } else {
    set class other
    foreach candidate {scan halo ring sram} {
      if {$candidate in $ends} {
        set class $candidate
        break
      }
    }
  }
  dict incr counts $class
  dict set hold_class [$inst getName] $class
}

