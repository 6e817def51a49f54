set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(PAIR_MARGIN)
set block_width [expr {double([[[ord::get_db] findMaster $::env(PAIR_BLOCK)] getWidth]) / $dbu}]

# COPIES
# Abutted west to east in the same orientation, so that each east pin of the west copy meets
# the west pin of the east copy at the seam.
place_macro -macro_name u_west -location [list $margin $margin] -orientation R0 -exact
place_macro -macro_name u_east -location [list [expr {$margin + $block_width}] $margin] -orientation R0 -exact

# CLOCK AND RESET PORT BUFFERS
# The port buffering of the flow leaves clock inputs out, and each clock port meets both
# copies. One buffer each drives both clock pins from the seam. The resets travel as far,
# and their assertion is bounded to one clk period from the port, so they get the same
# strong buffer in place of a port buffer and a repeater.
foreach clock {clk ring_clk rst_n ring_rst_n} {
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {double([$box yMin]) / $dbu - 2.0}]
  set buffer [insert_buffer -net $clock -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_buffered]
  # Repair would size a lightly loaded one down, as it did to rst_n's (run 011).
  set_dont_touch $buffer
}
