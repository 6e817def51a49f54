# Failing setup paths at SS on a placed or routed database, grouped by class: the start and end
# registers with their bus indices taken off, each class with its worst slack, endpoint count,
# stage count and worst endpoints.
read_db $::env(CLASS_DESIGN)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
# After the tree the constraints propagate the clock.
if {[info exists ::env(CLASS_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc class_name {pin} {
  set name [get_full_name $pin]
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub -all {_[0-9]+(?=[./]|$)} $name {_*} name
  regsub {/[A-Z]+[0-9]*$} $name {} name
  return $name
}

set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]

# GROUPING
set classes {}
foreach end $ends {
  set key "[class_name [get_property $end startpoint]] -> [class_name [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if {![dict exists $classes $key]} {
    set stages 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] == 0 && [get_property $pin direction] == "output"} {
        incr stages
      }
    }
    dict set classes $key [list $slack 0 $stages [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  set record [dict get $classes $key]
  lset record 1 [expr {[lindex $record 1] + 1}]
  dict set classes $key $record
}

# REPORT
puts "path_classes: [llength $ends] endpoints with setup slack under $slack_max ps in [dict size $classes] classes"
dict for {key record} $classes {
  lassign $record slack count stages start end
  puts [format "path_class: %8.1f ps %5d ends %3d stages  %s" $slack $count $stages $key]
  puts [format "path_class_worst: %s -> %s" $start $end]
}
report_worst_slack -max
report_tns
