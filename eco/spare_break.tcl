read_db $::env(BREAK_DESIGN)
set block [ord::get_db_block]

# A spare that the list gives as unused is wired to a logic net, as a change outside the
# description would be.
set handle [open $::env(BREAK_LIST)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 6] eq "unused" && [string match INVx2_* [lindex $line 1]]} {
    set spare [$block findInst [lindex $line 0]]
    break
  }
}
close $handle
set victim [$block findNet [lindex $::env(BREAK_NET) 0]]
if {![info exists spare] || $victim eq "NULL"} {
  error "spare_break: no unused spare or no net $::env(BREAK_NET)"
}
$spare setDoNotTouch 0
set input [$spare findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $victim
$spare setDoNotTouch 1
puts "spare_break: [$spare getName]/A moved onto [$victim getName]"
write_db $::env(BREAK_RESULT)
