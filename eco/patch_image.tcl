foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATCH
# The used spares and every net on their pins, over the box of the cells on those nets
set handle [open $::env(SPARE_LIST)]
set nets {}
set x0 ""
while {[gets $handle line] >= 0} {
  if {[lindex $line 6] ne "used"} continue
  set inst [$block findInst [lindex $line 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets [$net getName]
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
}
close $handle
set margin [expr {5 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]

# The picture is drawn without saving: every other signal net loses its wires in this session.
set nets [lsort -unique $nets]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [lsearch -exact -sorted $nets [$net getName]] >= 0} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set hidden {Instances/Physical/* Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
