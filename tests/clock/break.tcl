read_db $::env(BREAK_DESIGN)
set block [ord::get_db_block]

# The clock pin of the first SRAM leaves the tree for an open net.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
set open [odb::dbNet_create $block break_open_clock]
[$sram findITerm clk] disconnect
[$sram findITerm clk] connect $open
puts "break: unclocked [string map {\\ {}} [$sram getName]]"
write_db $::env(BREAK_RESULT).odb
write_def $::env(BREAK_RESULT).def
