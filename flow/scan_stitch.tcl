set block [ord::get_db_block]

# PORTS
set scan_in_ports {}
set scan_out_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$port getName] -> bit]} {
    dict set scan_in_ports $bit $port
  } elseif {[regexp {^scan_out\\?\[([0-9]+)\\?\]$} [$port getName] -> bit]} {
    dict set scan_out_ports $bit $port
  }
}
set chain_count [dict size $scan_in_ports]
if {$chain_count < 2 || [dict size $scan_out_ports] != $chain_count} {
  error "scan stitch: scan_in and scan_out must be buses of the same width"
}
set ring_chain [expr {$chain_count - 1}]
set scan_en [[$block findBTerm scan_en] getNet]

source [file join [file dirname [info script]] scan_procs.tcl]

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# PLACEMENT
# The hook runs after the placement without pins, which the flow skips when the pins
# already stand. Place once here in that case, because the order follows the placement.
set unplaced 0
foreach inst $scan_flops {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "scan stitch: $unplaced scan flops unplaced, placing without pins first"
  if {[llength [info procs place_density_with_lb_addon]]} {
    global_placement -skip_io -density [place_density_with_lb_addon]
  } else {
    global_placement -skip_io
  }
}

# CLOCK DOMAINS
set core_clock clk
set ring_clock ring_clk
set domain [trace_clock [dict create] $core_clock core]
set domain [trace_clock $domain $ring_clock ring]

# A scan flop that no clock port reaches can never shift. The stitch stops on it rather than
# leave it out of the chains.
set core_flops {}
set ring_flops {}
set orphans {}
foreach inst $scan_flops {
  if {![dict exists $domain $inst]} {
    lappend orphans [string map {\\ {}} [$inst getName]]
  } elseif {[dict get $domain $inst] eq "ring"} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}
if {[llength $orphans]} {
  foreach name [lrange $orphans 0 19] {
    puts "scan stitch: no clock port reaches $name"
  }
  error "scan stitch: no clock port reaches [llength $orphans] scan flops"
}

# ORDER
set chains [dict create]
set core_order [serpentine $core_flops]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
  dict set chains $chain [lrange $core_order $start [expr {$start + $length - 1}]]
  incr start $length
}
dict set chains $ring_chain [serpentine $ring_flops]

# CHAIN ENDS
dict for {chain flops} $chains {
  dict set chains $chain [end_off_synchronizer $domain $chain $flops]
}

# STITCH
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chain_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_file scan_chains.txt
}
set handle [open $chain_file w]
puts $handle "# chain position instance parity"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [dict get $chains $chain]
  set in_port [dict get $scan_in_ports $chain]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $in_port connect $previous
  }

  # Every scan flop shifts on QN, so each one inverts the stream once.
  set parity 0
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
      [$inst findITerm QN] connect $previous
    }
    set parity [expr {1 - $parity}]
    puts $handle "$chain $position [string map {\\ {}} [$inst getName]] $parity"
    incr position
  }

  # The scan_out port leaves its tie-low net and joins the last flop's output net.
  set out_port [dict get $scan_out_ports $chain]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == [llength $drivers]} {
      foreach iterm [$old getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $old
      foreach driver $drivers {
        remove_dead $driver
      }
    }
  }
  $out_port connect $previous
  puts "scan stitch: chain $chain, [llength $flops] flops, [expr {$chain == $ring_chain ? $ring_clock : $core_clock}]"
}
close $handle

# SCAN ENABLE
foreach inst $scan_flops {
  set se [$inst findITerm SE]
  if {[$se getNet] ne $scan_en} {
    $se disconnect
    $se connect $scan_en
  }
}

puts "scan stitch: [llength $scan_flops] scan flops, chains in $chain_file"
