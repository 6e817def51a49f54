foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(REPORT_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

# PATCH
# The spares that the list gives as used, and the nets on their pins
set outputs {}
set nets [dict create]
set handle [open $::env(SPARE_LIST)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 6] ne "used"} continue
  set inst [$block findInst [lindex $line 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
close $handle
if {$outputs eq {}} {
  error "report_patch: no used spare in $::env(SPARE_LIST)"
}

# WIRE
# New nets carry the ECO's name; the others are old nets that gained or lost a pin.
set new_length 0
set old_length 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "report_patch: $name has no wire"
  }
  set length [expr {double([$wire getLength]) / $dbu}]
  if {[string match $::env(ECO_NAME)_* $name]} {
    set new_length [expr {$new_length + $length}]
  } else {
    set old_length [expr {$old_length + $length}]
  }
  puts [format "report_patch: wire %-24s %7.1f um" $name $length]
}
puts [format "report_patch: wire of the new nets %.1f um, of the old nets on the patch %.1f um" \
  $new_length $old_length]

# WORST PATHS THROUGH THE PATCH
set delay [expr {$::env(REPORT_CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -through $outputs -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1
set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1]
if {![llength $paths]} {
  error "report_patch: no timed path through the patch"
}
set path [lindex $paths 0]
puts [format "report_patch: worst %s through the patch at %s: %.1f ps to %s" $::env(REPORT_CHECK) \
  $::env(REPORT_CORNER) [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
