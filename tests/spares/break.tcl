read_db $::env(BREAK_DESIGN)
set block [ord::get_db_block]
set fault $::env(BREAK_FAULT)
set list_in [open $::env(BREAK_LIST)]
set lines [split [string trim [read $list_in]] \n]
close $list_in

# WIRED
# The output of one spare NAND2 takes over the input A of the nearest logic NAND2.
if {$fault eq "wired"} {
  set spare [$block findInst spare_c10_nand2]
  lassign [$spare getLocation] spare_x spare_y
  set victim NULL
  set best 0
  foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$victim eq "NULL" || $distance < $best} {
        set victim $inst
        set best $distance
      }
    }
  }
  set net [odb::dbNet_create $block spare_fault_net]
  [$victim findITerm A] disconnect
  [$victim findITerm A] connect $net
  $spare setDoNotTouch 0
  [$spare findITerm Y] connect $net
  $spare setDoNotTouch 1
  puts "break: spare_c10_nand2/Y now drives [$victim getName]/A"
}

# REMOVED
# Cluster 10 leaves the layout and the list.
if {$fault eq "removed"} {
  foreach group {gates flops} {
    [$block findNet spare_c10_low_$group] setDoNotTouch 0
  }
  set kept {}
  foreach line $lines {
    if {[lindex $line 2] eq "spare_c10"} {
      set inst [$block findInst [lindex $line 0]]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    } else {
      lappend kept $line
    }
  }
  foreach group {gates flops} {
    odb::dbNet_destroy [$block findNet spare_c10_low_$group]
  }
  puts "break: [expr {[llength $lines] - [llength $kept]}] cells of spare_c10 removed"
  set lines $kept
}

write_db $::env(BREAK_RESULT).odb
set list_out [open $::env(BREAK_RESULT).txt w]
puts $list_out [join $lines \n]
close $list_out
