# CHAIN ENDS NEAR THE SCAN OUTPUTS
# The stitch deals the chains out in bands from the south edge up, so the upper chains end
# up to 290 um from their scan_out pins on the south edge, which the 383 ps inside the output
# budget at 833 ps doesn't cover. Each core chain takes as its last flop the free one nearest
# its pin instead, and the chains are stitched again. The tree's reorder keeps the last flops.
set ends [dict create]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  set box [[lindex [[dict get $scan_out_ports $chain] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  dict for {owner flops} $chains {
    if {$owner == $ring_chain} {
      continue
    }
    foreach inst $flops {
      if {[dict exists $ends $inst] || [crossing_stage $domain $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $owner $inst]
        set best_distance $distance
      }
    }
  }
  lassign $best owner inst
  dict set ends $inst 1
  set flops [dict get $chains $owner]
  dict set chains $owner [lsearch -all -inline -not -exact $flops $inst]
  dict lappend chains $chain $inst
  puts [format "scan ends: chain %d ends on %s, %.1f um from scan_out" $chain [$inst getName] \
    [expr {$best_distance / 1000.0}]]
}

# STITCH AGAIN
set handle [open $chain_file w]
puts $handle "# chain position instance parity"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[dict get $scan_in_ports $chain] getNet]
  set parity 0
  set position 0
  foreach inst [dict get $chains $chain] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    set parity [expr {1 - $parity}]
    puts $handle "$chain $position [string map {\\ {}} [$inst getName]] $parity"
    incr position
  }
  set out_port [dict get $scan_out_ports $chain]
  if {[$out_port getNet] ne $previous} {
    $out_port disconnect
    $out_port connect $previous
  }
}
close $handle
puts "scan ends: chains stitched again, [dict size $ends] ends moved or kept, chains in $chain_file"
