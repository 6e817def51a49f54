read_db $::env(BREAK_DESIGN)
set block [ord::get_db_block]
set fault $::env(BREAK_FAULT)
source flow/scan_procs.tcl
lassign [connected_chains] chains

# UNCHAINED
# A flop from the middle of chain 3 leaves its chain. Its follower's SI takes the net that fed it,
# and its own SI goes back to its D net, as before the stitch.
if {$fault eq "unchained"} {
  set flops [dict get $chains 3]
  set middle [expr {[llength $flops] / 2}]
  # A D net driven by another flop would turn the loose SI into a fork of the chain, so the
  # break takes the first flop on from the middle whose D comes from logic.
  while {[lindex [scan_source [[[lindex $flops $middle] findITerm D] getNet]] 0] eq "flop"} {
    incr middle
  }
  set inst [lindex $flops $middle]
  set follower [lindex $flops $middle+1]
  set feed [[$inst findITerm SI] getNet]
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect $feed
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
  puts "break: unchained [plain_name $inst]"
  write_db $::env(BREAK_RESULT).odb
}

# UNCLOCKED
# The first flop of chain 5 loses its clock to an open net, and the chains are stitched again.
# The stitch must stop on it.
if {$fault eq "unclocked"} {
  set inst [lindex [dict get $chains 5] 0]
  set open [odb::dbNet_create $block break_open_clock]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $open
  puts "break: unclocked [plain_name $inst]"
  source flow/scan_stitch.tcl
}

# GATED READY
# An AND gate goes between hw_in_ready and its register, as a port stage after it would.
if {$fault eq "gated_ready"} {
  set bterm [$block findBTerm hw_in_ready]
  set feed [$bterm getNet]
  set port_net [odb::dbNet_create $block break_ready_port]
  $bterm disconnect
  $bterm connect $port_net
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gate [odb::dbInst_create $block $master break_ready_gate]
  [$gate findITerm A] connect $feed
  [$gate findITerm B] connect $feed
  [$gate findITerm Y] connect $port_net
  puts "break: gated_ready hw_in_ready"
  write_db $::env(BREAK_RESULT).odb
}
