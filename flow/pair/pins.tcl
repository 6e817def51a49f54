set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# PLANNED COPIES
# Origins as the floorplan places them, west copy first.
set margin $::env(PAIR_MARGIN)
set master [[ord::get_db] findMaster $::env(PAIR_BLOCK)]
set block_width [expr {double([$master getWidth]) / $dbu}]
set origins [dict create u_west [list $margin $margin] u_east [list [expr {$margin + $block_width}] $margin]]

# Edge, layer and position along the edge of a copy's pin, in the pair's coordinates. The
# flow sources this script inside a procedure, so the copy's origin is passed in.
proc block_pin {origin pin_name} {
  set master [[ord::get_db] findMaster $::env(PAIR_BLOCK)]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [lindex [[lindex [[$master findMTerm $pin_name] getMPins] 0] getGeometry] 0]
  set layer_name [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign $origin origin_x origin_y
  if {[$box xMin] == 0} {
    return [list west $layer_name [expr {$origin_y + $y}]]
  } elseif {[$box xMax] == [$master getWidth]} {
    return [list east $layer_name [expr {$origin_y + $y}]]
  } elseif {[$box yMin] == 0} {
    return [list south $layer_name [expr {$origin_x + $x}]]
  }
  return [list north $layer_name [expr {$origin_x + $x}]]
}

# PAIR PINS
# Each pair pin lies on the die edge straight out from the copy's pin that it feeds, on the
# same layer. A port that both copies share (clocks, resets, test controls) lies midway
# between the two copies' pins, which puts it near the seam.
set pin_length 0.192
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set places {}
  foreach iterm [[$bterm getNet] getITerms] {
    set instance [[$iterm getInst] getName]
    if {![dict exists $origins $instance]} continue
    lappend places [block_pin [dict get $origins $instance] [[$iterm getMTerm] getName]]
  }
  if {![llength $places]} {
    error "pins.tcl: port $name meets neither copy"
  }
  lassign [lindex $places 0] edge layer_name
  set position [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 2}]] / [llength $places]}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
  set inset [expr {$pin_length / 2}]
  switch $edge {
    north {
      set location [list $position [expr {$die_top - $inset}]]
      set size [list $width $pin_length]
    }
    south {
      set location [list $position $inset]
      set size [list $width $pin_length]
    }
    west {
      set location [list $inset $position]
      set size [list $pin_length $width]
    }
    east {
      set location [list [expr {$die_right - $inset}] $position]
      set size [list $pin_length $width]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}
