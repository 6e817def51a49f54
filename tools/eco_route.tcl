# The router's edit session routes the nets whose pins changed and keeps every other wire, the
# clock tree's too, as it was. No cell moves in a spare ECO, so it places nothing.
proc eco_route_begin {} {
  follow_edits
}

proc eco_route_nets {changed new layers drc_report} {
  if {$layers ne "" && $new ne {}} {
    set_net_routing -layers $layers [get_nets $new]
  }
  set result [follow_edits -detailed -route_args "-output_drc $drc_report"]
  puts "eco_route: [llength $changed] nets changed, $result"
}
