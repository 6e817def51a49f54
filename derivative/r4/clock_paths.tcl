foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(PATHS_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# One line a stage from the clock port down to a sink: cell, place, fanout and arrival
proc clock_path {block pin_name} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set stages {}
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lassign [$driver getAvgXY] ok x y
    set output "[$inst getName]/[[$driver getMTerm] getName]"
    set stages [linsert $stages 0 [format "  %-44s %-22s (%6.1f, %6.1f) fanout %3d  %6.1f ps" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {[llength [$net getITerms]] - 1}] [get_property [get_pins $output] arrival_max_rise]]]
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  puts [join $stages "\n"]
}

# SINKS BY ARRIVAL
set sinks {}
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $names} {
    continue
  }
  lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set sinks [lsort -real -index 1 $sinks]
puts [format "clock_paths: %d sinks of clk, %.1f to %.1f ps" [llength $sinks] \
  [lindex $sinks 0 1] [lindex $sinks end 1]]
foreach bound {300 320 330 340 350} {
  set over 0
  foreach sink $sinks {
    if {[lindex $sink 1] > $bound} {
      incr over
    }
  }
  puts "clock_paths: $over sinks over $bound ps"
}

# LATEST AND EARLIEST SINKS
foreach sink [concat [lrange $sinks end-4 end] [lrange $sinks 0 1]] {
  lassign $sink name arrival
  lassign [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getAvgXY] ok x y
  puts [format "clock_paths: sink %s at (%.1f, %.1f), %.1f ps" $name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $arrival]
  clock_path $block $name
}
foreach extra [split [expr {[info exists ::env(PATHS_SINKS)] ? $::env(PATHS_SINKS) : ""}]] {
  if {$extra ne ""} {
    puts "clock_paths: sink $extra"
    clock_path $block $extra
  }
}
