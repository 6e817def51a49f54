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
#
# The margin's M1 and M2 rails reach M9 only through the stacks under the M9 straps, and a
# rail of 18 nm carries a strong buffer's current a few microns at most. The ports that
# PAIR_BUFFERS_AT_STRAPS names therefore have their buffer centred in the gap between the VSS
# and the VDD strap of M9 nearest the pin, within a micron of a stack of each supply. The
# straps over the margins lie on the copies' own M9 pins (pdn.tcl), so their centres are read
# from the copies.
proc strap_gap_centre {block dbu x_pin} {
  set centres [dict create POWER {} GROUND {}]
  foreach copy {u_west u_east} {
    set instance [$block findInst $copy]
    lassign [$instance getLocation] origin_x origin_y
    foreach mterm [[$instance getMaster] getMTerms] {
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M9"} continue
          dict lappend centres $type [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
        }
      }
    }
  }
  set best {}
  foreach power [dict get $centres POWER] {
    foreach ground [dict get $centres GROUND] {
      # Neighbouring straps of a pair stand one width and one spacing apart (3.2 um).
      if {abs($power - $ground) > 4.0} continue
      set centre [expr {($power + $ground) / 2.0}]
      if {$best eq {} || abs($centre - $x_pin) < abs($best - $x_pin)} {
        set best $centre
      }
    }
  }
  if {$best eq {}} {
    error "floorplan: no pair of M9 supply straps found on the copies"
  }
  return $best
}

# The placer would draw such a buffer back toward its pins, so it is set on the site grid of its
# row, centred on the gap, and held there (FIRM).
proc place_between_straps {block dbu prefix centre y} {
  set found {}
  foreach instance [$block getInsts] {
    if {[string match ${prefix}* [$instance getName]]} {
      lappend found $instance
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances named ${prefix}*"
  }
  set instance [lindex $found 0]
  set y_dbu [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y_dbu < [$box yMin] || $y_dbu >= [$box yMax]} continue
    if {round($centre * $dbu) < [$box xMin] || round($centre * $dbu) > [$box xMax]} continue
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set width [[$instance getMaster] getWidth]
    set steps [expr {round(($centre * $dbu - $width / 2.0 - $origin_x) / $site_width)}]
    set x_dbu [expr {$origin_x + $steps * $site_width}]
    $instance setOrient [$row getOrient]
    $instance setLocation $x_dbu $origin_y
    $instance setPlacementStatus FIRM
    puts "floorplan: [$instance getName] held at ([expr {double($x_dbu) / $dbu}], [expr {double($origin_y) / $dbu}])"
    return
  }
  error "floorplan: no row under ${prefix} at ($centre, $y)"
}

set at_straps [expr {[info exists ::env(PAIR_BUFFERS_AT_STRAPS)] ? $::env(PAIR_BUFFERS_AT_STRAPS) : {}}]
foreach clock {clk ring_clk rst_n ring_rst_n} {
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {double([$box yMin]) / $dbu - 2.0}]
  if {$clock in $at_straps} {
    set x [strap_gap_centre $block $dbu $x]
    puts "floorplan: ${clock}_port_buffer centred at x = $x um, between M9 supply straps"
  }
  set buffer [insert_buffer -net $clock -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_buffered]
  # Repair would size a lightly loaded one down, as it did to rst_n's (run 011).
  set_dont_touch $buffer
  if {$clock in $at_straps} {
    place_between_straps $block $dbu ${clock}_port_buffer $x $y
  }
}
