# The seam nets join pins that abut at the seam, so the router leaves them without a wire and
# extraction gives them no parasitics. Each gets a short wire on its pins' layer, from the
# centre of the west copy's pin to the centre of the east copy's, inside the two pin shapes.
set block [ord::get_db_block]
set drawn 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} continue

  set centres {}
  foreach iterm $iterms {
    set instance [$iterm getInst]
    if {[$instance getName] ni {u_west u_east}} break
    lassign [$instance getLocation] origin_x origin_y
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    lappend centres [list [$layer getName] \
      [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}] \
      [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $centres] != 2} continue
  lassign $centres first second
  lassign $first first_layer first_x first_y
  lassign $second second_layer second_x second_y
  if {$first_layer ne $second_layer || $first_y != $second_y || abs($first_x - $second_x) > 1000} {
    puts "seam_wires: [$net getName] has no abutted pins"
    continue
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer $first_layer] ROUTED
  $encoder addPoint $first_x $first_y
  $encoder addPoint $second_x $second_y
  $encoder end
  incr drawn
}
puts "seam_wires: $drawn seam nets wired"
