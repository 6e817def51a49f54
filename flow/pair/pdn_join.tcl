# The grid generator stops the pair's M8 and M9 straps short of the copies, whose supply pins
# lie on the same tracks. Each pin is therefore drawn across the whole die on its own layer,
# which joins it to the pair's straps in the margins and to the same pin of the other copy.
set block [ord::get_db_block]
set die [$block getDieArea]
set drawn [dict create]
foreach copy {u_west u_east} {
  set instance [$block findInst $copy]
  lassign [$instance getLocation] origin_x origin_y
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        switch [$layer getName] {
          M8 {
            set rectangle [list [$die xMin] [expr {$origin_y + [$box yMin]}] [$die xMax] [expr {$origin_y + [$box yMax]}]]
          }
          M9 {
            set rectangle [list [expr {$origin_x + [$box xMin]}] [$die yMin] [expr {$origin_x + [$box xMax]}] [$die yMax]]
          }
          default {
            continue
          }
        }
        # Pin pieces shorter than a strap, such as its ends at the die edge, add nothing.
        lassign $rectangle x1 y1 x2 y2
        if {min($x2 - $x1, $y2 - $y1) < [$layer getWidth] * 10} continue
        set key [list [$net getName] [$layer getName] {*}$rectangle]
        if {[dict exists $drawn $key]} continue
        dict set drawn $key 1
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $layer {*}$rectangle STRIPE

        # The M9 straps are the pair's supply pins over their whole length, as the block's are,
        # so that the top can feed them anywhere along the die.
        if {[$layer getName] eq "M9"} {
          set pin [odb::dbBPin_create [$block findBTerm [$net getName]]]
          odb::dbBox_create $pin $layer {*}$rectangle
          $pin setPlacementStatus FIRM
        }
      }
    }
  }
}
puts "pdn_join: [dict size $drawn] straps drawn across the die"
