# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# COPIES' STRAPS
# Centres of the M8 and M9 straps among the copies' supply pins, in the pair's coordinates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copy [$block findInst u_west]
lassign [$copy getLocation] copy_x copy_y
set m8_centres {}
set m9_centres {}
foreach mterm [[$copy getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend m8_centres [expr {$copy_y + ([$box yMin] + [$box yMax]) / 2}]
      } elseif {$layer eq "M9"} {
        lappend m9_centres [expr {$copy_x + ([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set m8_offset [expr {double([tcl::mathfunc::min {*}$m8_centres] - [$core yMin]) / $dbu}]
set m9_offset [expr {double([tcl::mathfunc::min {*}$m9_centres] - [$core xMin]) / $dbu}]
set m9_pairs [llength [lsort -unique $m9_centres]]   ;# one copy's straps, the pair's pairs
set m8_pairs [expr {[llength [lsort -unique $m8_centres]] / 2}]

# PAIR GRID
# M1 and M2 rails for the port buffers in the margins. The M8 and M9 straps take the copies'
# width, spacing and pitch, and their offset counts from the core's corner, so that each lies
# on a strap of a copy and carries it across the margins to the die edge. The copies' width is
# a whole number of pitches, so one pattern serves both, and it stops at the copies' last strap.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# With PAIR_M8_IN_COPIES set, the M8 pattern also stops at the copies' last strap. Where the
# copies' height leaves room for one more strap in the north margin, that strap blocks the
# stacks from the margin's rails to M9, and the rails are then fed from the side margins alone.
set m8_count [expr {[info exists ::env(PAIR_M8_IN_COPIES)] ? [list -number_of_straps $m8_pairs] : {}}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.92 -offset $m8_offset \
  {*}$m8_count -extend_to_boundary
# With PAIR_M9_PER_COPY set, each copy gets its own M9 pattern. A copy whose width is no whole
# number of pitches puts the east copy's pins off the one pattern, and its straps then stop at
# the north margin, far from the rails of the port buffers at the seam.
if {[info exists ::env(PAIR_M9_PER_COPY)]} {
  lassign [[$block findInst u_east] getLocation] east_x east_y
  set copy_pairs [expr {$m9_pairs / 2}]
  foreach offset [list $m9_offset [expr {$m9_offset + double($east_x - $copy_x) / $dbu}]] {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.92 -offset $offset \
      -number_of_straps $copy_pairs -extend_to_boundary
  }
} else {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.92 -offset $m9_offset \
    -number_of_straps $m9_pairs -extend_to_boundary
}

# The rows in the side margins lie under no M9 strap. A pair of M5 straps 2.76 um in from each
# side takes their rails to the M8 straps. With M9 straps there instead, the grid generator
# left rails of the east margin unconnected (PDN-0179).
set side_offset [expr {2.76 - double([$core xMin]) / $dbu}]
set side_pitch [expr {double([$die xMax] - [$die xMin]) / $dbu - 2 * 2.76 - 0.192}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $side_pitch -offset $side_offset \
  -number_of_straps 2 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# From V6 up the default via arrays break the deck's cut spacing, so the cut pitch is given.
# The stacks from M2 and M5 leave a landing pad on each layer between, as wide as the strap
# they reach. M6 and M7 allow 0.64 um across their direction, so the arrays are kept to four
# cuts that way.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
