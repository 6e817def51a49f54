foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(SWAP_DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
read_spef $::env(SWAP_SPEF)
set ahead_max $::env(SRAM_AHEAD_MAX)

# REGISTER MEAN
# Mean arrival of clk at the registers at SS, as the clock tree check takes it
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"clk" ni $clocks} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]
puts "sram_clock_swap: register mean [format %.1f $mean] ps over $count clock pins"

# SLOWER BUFFERS
# An SRAM whose clock comes more than SRAM_AHEAD_MAX ps ahead of that mean widens the tree's
# skew. Its clock buffer takes the LVT and then the RVT twin, which keep the footprint and
# the routing, until the SRAM is within the bound.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set buffer [$block findInst ${name}_clock_buffer]
  set clock_pin [get_pins "[string map {\\ {}} $name]/clk"]
  foreach flavor {L R} {
    set arrival [get_property $clock_pin arrival_max_rise]
    set ahead [expr {$mean - $arrival}]
    if {$ahead <= $ahead_max} {
      break
    }
    set master_name [regsub {_SL$|_L$} [[$buffer getMaster] getName] _$flavor]
    $buffer swapMaster [$db findMaster $master_name]
    puts "sram_clock_swap: [string map {\\ {}} $name] [format %.1f $ahead] ps ahead, buffer now $master_name"
  }
  set ahead [expr {$mean - [get_property $clock_pin arrival_max_rise]}]
  puts "sram_clock_swap: [string map {\\ {}} $name] [format %.1f $ahead] ps ahead of the register mean"
}
report_worst_slack -max
report_worst_slack -min

write_db $::env(SWAP_RESULT).odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(SWAP_RESULT).def
write_verilog $::env(SWAP_RESULT).v
