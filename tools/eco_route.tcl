# The router's edit session routes the nets whose pins changed. It loads the other wires, the
# clock tree's too, and moves one of them only to make way for a changed net, which the change's
# layer ranges can avoid. No cell moves in a spare ECO, so it places nothing.
proc eco_route_begin {} {
  follow_edits
}

# net_layers: pairs of a layer range and the nets that keep to it, a later pair over an earlier one.
proc eco_route_nets {changed net_layers drc_report} {
  foreach {layers nets} $net_layers {
    if {$nets ne {}} {
      set_net_routing -layers $layers [get_nets $nets]
    }
  }
  set result [follow_edits -detailed -route_args "-output_drc $drc_report"]
  puts "eco_route: [llength $changed] nets changed, $result"
}
