set block [ord::get_db_block]

# PORT BUFFERS
# Repair can rebuild the logic behind an input and leave the port on a gate, as it did with
# the reset bypass behind ring_rst_n. Each input that does not end on a lone buffer, inverter
# or delay cell gets a buffer.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
global_route -start_incremental
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [$first getName]]} {
    continue
  }
  # Bus brackets stay out of the new names, which would differ between the DEF and the SPEF.
  set name [regsub -all {[^A-Za-z0-9_]+} [string map {\\ {}} [$port getName]] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  puts "route_pre: buffer behind [$port getName]"
}
detailed_placement
global_route -end_incremental

# FILL
# Fillers and decaps go in before detailed routing, because decaps placed after it can break
# spacing to the wires. The flow's own fill step then finds the rows full.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
