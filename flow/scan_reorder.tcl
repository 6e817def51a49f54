set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]

# CHAINS AS STITCHED
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}
set chains [dict create]
set handle [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line chain position name parity
  if {![dict exists $flops_by_name $name]} {
    error "scan reorder: $name of chain $chain is no scan flop of the design"
  }
  dict lappend chains $chain [dict get $flops_by_name $name]
}
close $handle
set ring_chain [tcl::mathfunc::max {*}[dict keys $chains]]

set scan_in_ports [dict create]
set scan_out_ports [dict create]
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$port getName] -> bit]} {
    dict set scan_in_ports $bit $port
  } elseif {[regexp {^scan_out\\?\[([0-9]+)\\?\]$} [$port getName] -> bit]} {
    dict set scan_out_ports $bit $port
  }
}

# CLOCK LEAVES AND GATES
# A flop's leaf is the net at its clock pin. Its gate is the first clock gate above that leaf,
# or the clock port where there is none.
proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

set ::gate_of_net [dict create]
proc gate_of {net} {
  global gate_of_net
  set start $net
  while {![dict exists $gate_of_net $net]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      dict set gate_of_net $net [$net getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      dict set gate_of_net $net [$inst getName]
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  set gate [dict get $gate_of_net $net]
  dict set gate_of_net $start $gate
  return $gate
}

proc crossings {chains} {
  set count 0
  dict for {chain flops} $chains {
    for {set position 1} {$position < [llength $flops]} {incr position} {
      if {[leaf_of [lindex $flops $position]] ne [leaf_of [lindex $flops $position-1]]} {
        incr count
      }
    }
  }
  return $count
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ORDER
# Gates in serpentine order of their centres, the leaves of each gate likewise, and the
# flops of each leaf by location.
proc clock_order {flops} {
  set members [dict create]
  set leaves [dict create]
  foreach inst $flops {
    set leaf [leaf_of $inst]
    set gate [gate_of $leaf]
    dict lappend members $leaf $inst
    dict set leaves $gate $leaf 1
  }
  set gate_points {}
  dict for {gate gate_leaves} $leaves {
    set insts {}
    foreach leaf [dict keys $gate_leaves] {
      lappend insts {*}[dict get $members $leaf]
    }
    lappend gate_points [list $gate {*}[centre $insts]]
  }
  set order {}
  foreach gate [serpentine_points $gate_points] {
    set leaf_points {}
    foreach leaf [dict keys [dict get $leaves $gate]] {
      lappend leaf_points [list $leaf {*}[centre [dict get $members $leaf]]]
    }
    foreach leaf [serpentine_points $leaf_points] {
      lappend order {*}[serpentine [dict get $members $leaf]]
    }
  }
  return $order
}


# Each chain keeps its last flop, which the stitch chose off a synchronizer's first stage and
# whose output may share repeaters with logic on the way to scan_out. The others are ordered
# again and dealt out in the chains' old lengths.
set pool {}
set lengths [dict create]
dict for {chain flops} $chains {
  if {$chain != $ring_chain} {
    lappend pool {*}[lrange $flops 0 end-1]
    dict set lengths $chain [expr {[llength $flops] - 1}]
  }
}
set pool [clock_order $pool]
set reordered [dict create]
set start 0
foreach chain [lsort -integer [dict keys $lengths]] {
  set length [dict get $lengths $chain]
  dict set reordered $chain [concat [lrange $pool $start [expr {$start + $length - 1}]] \
    [list [lindex [dict get $chains $chain] end]]]
  incr start $length
}
set ring_flops [dict get $chains $ring_chain]
dict set reordered $ring_chain [concat [clock_order [lrange $ring_flops 0 end-1]] \
  [list [lindex $ring_flops end]]]
puts "scan reorder: [crossings $chains] hops between leaves before, [crossings $reordered] after"

# STITCH
# Each chain keeps the net into its first scan input. Repeaters left without loads are
# removed.
set old_nets [dict create]
set heads [dict create]
dict for {chain flops} $reordered {
  dict set heads $chain [[[lindex [dict get $chains $chain] 0] findITerm SI] getNet]
}

dict for {chain flops} $reordered {
  set previous [dict get $heads $chain]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      dict set old_nets [$si getNet] 1
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getName]]
      [$inst findITerm QN] connect $previous
    }
  }
}

set removed 0
dict for {net unused} $old_nets {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      remove_dead $inst
      incr removed
    }
  }
}
puts "scan reorder: $removed repeaters without loads removed"

# CHECK
# Each chain is walked from its scan_in port through buffers to its scan_out port.
# Repair may have put buffers or pairs of inverters on a hop, clock inverters among them. A
# load counts only with an even number of inverters before it.
proc scan_loads {net {inverted 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] \
        [expr {$inverted ^ [regexp {^(CKINV|INV)} $master]}]]
    } elseif {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
      lappend loads [list flop $inst]
    }
  }
  return $loads
}

dict for {chain flops} $reordered {
  set net [[dict get $scan_in_ports $chain] getNet]
  foreach inst $flops {
    set loads [lsearch -all -inline -index 0 [scan_loads $net] flop]
    if {$loads ne [list [list flop $inst]]} {
      error "scan reorder: chain $chain reaches [llength $loads] scan inputs where [$inst getName] was due"
    }
    set net [[$inst findITerm QN] getNet]
  }
  set port [dict get $scan_out_ports $chain]
  if {[list port [$port getName]] ni [scan_loads $net]} {
    error "scan reorder: chain $chain does not end on [$port getName]"
  }
}

# CHAIN FILE
# The stitched chains stay in scan_chains.txt, which this step reads.
set handle [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $handle "# chain position instance parity"
dict for {chain flops} [lsort -integer -stride 2 -index 0 $reordered] {
  set parity 0
  set position 0
  foreach inst $flops {
    set parity [expr {1 - $parity}]
    puts $handle "$chain $position [string map {\\ {}} [$inst getName]] $parity"
    incr position
  }
}
close $handle
