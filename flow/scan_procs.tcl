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

# CHAIN EXCEPTIONS
# The only flops that may stay out of the chains, each with its reason. Names are register
# names, the instance name up to its first '$', and hold only for a flop without a scan input.
# The entry spares stands for every cell of the flow's spare list.
set ::scan_exceptions {
  u_core_reset.stage1
    "core reset synchronizer, asynchronous clear, which no scan flop has (the specification, Scan)"
  u_core_reset.stage2
    "core reset synchronizer, asynchronous clear, which no scan flop has (the specification, Scan)"
  u_core_reset.g_port.ready_stage
    "core reset synchronizer, asynchronous clear, which no scan flop has (the specification, Scan)"
  u_halo_west.in_ready
    "west halo ready, cleared asynchronously by the reset pin, which no scan flop allows (the specification, Scan)"
  u_halo_east.in_ready
    "east halo ready, cleared asynchronously by the reset pin, which no scan flop allows (the specification, Scan)"
  u_ring_reset.stage1
    "ring reset synchronizer, asynchronous clear, which no scan flop has (the specification, Scan)"
  u_ring_reset.stage2
    "ring reset synchronizer, asynchronous clear, which no scan flop has (the specification, Scan)"
  spares
    "spare cells, tied low and stitched into no chain (the specification, Spare cells)"
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc register_name {inst} {
  regsub {\$.*$} [plain_name $inst] {}
}

# CHAINS AS CONNECTED
# The source of a net, traced back through buffers, inverters and delay cells: a flop, a
# port, or the cell or open net where the trace ends.
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [string map {\\ {}} [$bterm getName]]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$master isBlock] || [llength $inputs] != 1} {
      return [list cell $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list open ""]
}

# Chains from the database's connections alone: each scan_in port, the scan flops whose SI it
# reaches one after the other, and the flop that reaches its scan_out port. Returns the chains
# (chain, flops in order), the SI source of every scan flop, and the faults found.
proc connected_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set sources [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set source [scan_source [[$inst findITerm SI] getNet]]
    dict set sources $inst $source
    lassign $source kind from
    if {$kind in {port flop}} {
      dict lappend next $from $inst
    }
  }
  set in_ports [dict create]
  set out_ports [dict create]
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[regexp {^scan_in\[([0-9]+)\]$} $name -> bit]} {
      dict set in_ports $bit $name
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> bit]} {
      dict set out_ports $bit $bterm
    }
  }
  if {![dict size $in_ports] || [dict size $in_ports] != [dict size $out_ports]} {
    lappend faults "[dict size $in_ports] scan_in and [dict size $out_ports] scan_out ports"
  }
  set chains [dict create]
  set seen [dict create]
  foreach bit [lsort -integer [dict keys $in_ports]] {
    set key [dict get $in_ports $bit]
    set flops {}
    while {[dict exists $next $key]} {
      set followers [dict get $next $key]
      if {[llength $followers] > 1} {
        lappend faults "chain $bit forks after [expr {[llength $flops] ? [plain_name [lindex $flops end]] : $key}]"
      }
      set inst [lindex $followers 0]
      if {[dict exists $seen $inst]} {
        lappend faults "chain $bit meets [plain_name $inst] a second time"
        break
      }
      dict set seen $inst $bit
      lappend flops $inst
      set key $inst
    }
    dict set chains $bit $flops
    if {![llength $flops]} {
      lappend faults "chain $bit holds no flop"
      continue
    }
    if {![dict exists $out_ports $bit]} continue
    lassign [scan_source [[dict get $out_ports $bit] getNet]] kind from
    if {$kind ne "flop" || $from ne [lindex $flops end]} {
      lappend faults "scan_out\[$bit\] is not reached from the last flop of chain $bit,\
        [plain_name [lindex $flops end]]"
    }
  }
  return [list $chains $sources $faults]
}

# The exception that a register name falls under, also inside a wrapper such as the
# derivative's top, or an empty string.
proc exception_of {name} {
  foreach key [dict keys $::scan_exceptions] {
    if {$name eq $key || [string match "*.$key" $name]} {
      return $key
    }
  }
  return ""
}

# MEMBERSHIP
# Every flop of the netlist must stand in exactly one chain, unless it is an exception.
# Returns the misses; the counts are printed.
proc check_scan_chains {spare_list} {
  set block [ord::get_db_block]
  set spares [dict create]
  set handle [open $spare_list]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] && ![string match "#*" $line]} {
      dict set spares [lindex $line 0] 1
    }
  }
  close $handle
  if {![dict size $spares]} {
    return [list "the spare list $spare_list is empty"]
  }

  lassign [connected_chains] chains sources misses
  set chained [dict create]
  dict for {chain flops} $chains {
    foreach inst $flops {
      dict set chained $inst $chain
    }
  }
  set flops 0
  set excepted [dict create]
  set missing 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    incr flops
    if {[dict exists $chained $inst]} continue
    set name [register_name $inst]
    if {[dict exists $spares [$inst getName]]} {
      dict incr excepted spares
    } elseif {[set key [exception_of $name]] ne "" && [$inst findITerm SI] eq "NULL"} {
      dict incr excepted $key
    } else {
      incr missing
      set reason "no scan input"
      if {[dict exists $sources $inst]} {
        lassign [dict get $sources $inst] kind from
        switch $kind {
          flop {set reason "SI from [plain_name $from]"}
          port {set reason "SI from the port $from"}
          cell {set reason "SI from [plain_name $from] ([[$from getMaster] getName])"}
          open {set reason "SI on the undriven net $from"}
        }
      }
      lappend misses "[plain_name $inst] ([[$inst getMaster] getName]) is in no scan chain: $reason"
    }
  }

  set lengths [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]
  puts "scan chains: [dict size $chains] chains from the connections, lengths [join $lengths { }]"
  puts [format "scan chains: %d flops in the netlist, %d chained, %d excepted, %d missing" \
    $flops [dict size $chained] [tcl::mathop::+ 0 {*}[dict values $excepted]] $missing]
  dict for {name count} $excepted {
    puts "scan chains: $count excepted as $name, [dict get $::scan_exceptions $name]"
  }
  return $misses
}
