# CLOCK DOMAINS
# Walk forward from each clock port through buffers, inverters and clock gates. A register
# reached at its clock pin belongs to that clock, and the walk stops there. It also stops
# at macros, whose outputs are data.
proc trace_clock {domain port_name domain_name} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port_name] getNet]
  set pending [list $start]
  set seen [dict create $start 1]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        if {$pin eq "CLK"} {
          dict set domain $inst $domain_name
        }
        continue
      }
      if {[$master isBlock] || ([regexp {^ICG} [$master getName]] && $pin ne "CLK")} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
          if {$next ne "NULL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend pending $next
          }
        }
      }
    }
  }
  return $domain
}

# ORDER
# Serpentine over horizontal bands, left to right in even bands and back in odd ones.
# The band count balances the vertical zigzag inside a band against the horizontal step.
proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [serpentine_points $points]
}

# Points are {key x y}, and the keys come back in serpentine order.
proc serpentine_points {points} {
  if {![llength $points]} {
    return {}
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set bands [expr {max(1, round(sqrt([llength $points] * double($height) / (3.0 * $width))))}]
  set band_height [expr {double($height) / $bands}]
  set keyed {}
  foreach point $points {
    lassign $point key x y
    set band [expr {min($bands - 1, int(($y - $y_min) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $key]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, since scan_out would then
# carry a possibly metastable level out of the block. Such a flop is known by its register
# name, or by a register of the other clock within a few gates before its D.
proc crossing_stage {domain inst} {
  if {[regexp {(^|[./])stage1([$_\[]|$)} [string map {\\ {}} [$inst getName]]]} {
    return 1
  }
  set own [dict get $domain $inst]
  set pending [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
    set next_pending {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $domain $driver]} {
          if {[dict get $domain $driver] ne $own} {
            return 1
          }
          continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next_pending [$input getNet]
          }
        }
      }
    }
    set pending $next_pending
  }
  return 0
}

# REMOVE DEAD DRIVERS
# Deletes a cell whose outputs drive nothing, then the cells that fed only it (the tie
# cells and port buffers that held scan_out low).
proc remove_dead {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_dead [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# A chain that ends on a synchronizer stage swaps its last flop with the nearest one before
# it that is none.
proc end_off_synchronizer {domain chain flops} {
  set last [expr {[llength $flops] - 1}]
  if {$last < 1 || ![crossing_stage $domain [lindex $flops $last]]} {
    return $flops
  }
  for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
    if {![crossing_stage $domain [lindex $flops $other]]} {
      break
    }
  }
  if {$other < 0} {
    error "scan: chain $chain holds only synchronizer stages"
  }
  set end [lindex $flops $last]
  lset flops $last [lindex $flops $other]
  lset flops $other $end
  puts "scan: chain $chain reordered to end on [[lindex $flops $last] getName]"
  return $flops
}
