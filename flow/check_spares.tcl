read_db $::env(CHECK_DESIGN)
source [file join [file dirname [info script]] spare_kinds.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH_MAX) * $dbu}]
set ::misses 0
set ::shown [dict create]

# Only the first few misses of each kind are printed; all are counted.
proc miss {kind message} {
  incr ::misses
  dict incr ::shown $kind
  if {[dict get $::shown $kind] <= 5} {
    puts "MISS: $message"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE LIST
set kinds [dict create]
foreach {kind master group} $::spare_kinds {
  dict set kinds $kind $master
}
set spares [dict create]
set list_file [open $::env(SPARE_LIST)]
while {[gets $list_file line] >= 0} {
  if {[llength $line] != 6} {
    error "check_spares: unparsed line in $::env(SPARE_LIST): $line"
  }
  lassign $line name master cluster unit x y
  dict set spares $name [list $master $cluster]
}
close $list_file
if {[dict size $spares] == 0} {
  error "check_spares: no spares in $::env(SPARE_LIST)"
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
    miss unlisted "[$inst getName] is not on the spare list"
  }
}

# SCAN CHAINS
set chained [dict create]
set chain_file [open $::env(SCAN_CHAINS)]
foreach word [read $chain_file] {
  dict set chained $word 1
}
close $chain_file

# CELLS
# A spare must still be the listed master, placed on a row's site grid without overlap, with
# dont_touch, every input on a net that only its cluster's tie cell drives and every output
# open.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [[$row getSite] getWidth] [$row getOrient]]
}
set occupants [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach row_y [dict keys $rows] {
      if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
        dict lappend occupants $row_y [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  } else {
    dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

set by_kind [dict create]
set by_cluster [dict create]
set sites [dict create]
set spans [dict create]
dict for {name entry} $spares {
  lassign $entry master cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss missing "$name ($master, $cluster) is not in the layout"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    miss master "$name is [[$inst getMaster] getName], listed as $master"
  }
  if {![$inst isDoNotTouch]} {
    miss dont_touch "$name has no dont_touch"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    miss placed "$name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    miss legal "$name stands on no row"
  } else {
    lassign [dict get $rows [$box yMin]] row_x site_width orient
    if {([$box xMin] - $row_x) % $site_width != 0} {
      miss legal "$name is off the site grid"
    }
    foreach occupant [dict get $occupants [$box yMin]] {
      lassign $occupant x_min x_max other
      if {$other ne $name && $x_min < [$box xMax] && $x_max > [$box xMin]} {
        miss legal "$name overlaps $other"
      }
    }
  }

  set is_tie [string match CORE_TIE* [[$inst getMaster] getType]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        miss supply "$name/[[$iterm getMTerm] getName] is on no supply net"
      }
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      miss clock "$pin is on clock net [$net getName]"
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        miss tie "$pin is unconnected"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        } elseif {![dict exists $spares [[$other getInst] getName]]} {
          miss tie "$pin shares [$net getName] with [[$other getInst] getName]"
        }
      }
      set tie [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
      if {[llength [$net getBTerms]] > 0 || $tie eq "NULL"
          || ![string match CORE_TIE* [[$tie getMaster] getType]]} {
        miss tie "$pin is not held by a tie cell alone ([$net getName])"
      } elseif {![dict exists $spares [$tie getName]]
          || [lindex [dict get $spares [$tie getName]] 1] ne $cluster} {
        miss tie "$pin is held by [$tie getName], not a tie cell of $cluster"
      }
    } elseif {$is_tie} {
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$net isDoNotTouch]} {
        miss tie "$pin drives no dont_touch signal net"
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      miss open "$pin drives [$net getName]"
    }
  }

  if {[dict exists $chained $name]} {
    miss scan "$name is on a scan chain"
  }
  set kind [lindex [split $name _] end]
  if {!$is_tie} {
    dict incr by_kind $kind
    dict lappend sites $kind [center $inst]
  }
  dict incr by_cluster $cluster
  lassign [center $inst] x y
  if {[dict exists $spans $cluster]} {
    lassign [dict get $spans $cluster] x0 y0 x1 y1
    dict set spans $cluster [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
      [expr {max($y1, $y)}]]
  } else {
    dict set spans $cluster [list $x $y $x $y]
  }
}

# A cluster must stay together, so that one fix finds all its kinds in one place.
set widest 0
dict for {cluster box} $spans {
  lassign $box x0 y0 x1 y1
  set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  set widest [expr {max($widest, $span)}]
  if {$span > $::env(SPARE_SPAN_MAX)} {
    miss span [format "%s spreads over %.1f um (half-perimeter, limit %.1f)" $cluster $span \
      $::env(SPARE_SPAN_MAX)]
  }
}

puts [format "check_spares: %d cells in %d clusters, widest %.1f um" [dict size $spares] \
  [dict size $by_cluster] $widest]
foreach {kind master group} $::spare_kinds {
  set count [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
  puts [format "check_spares: kind %-6s %-22s %4d" $kind $master $count]
}
foreach cluster [lsort [dict keys $by_cluster]] {
  puts [format "check_spares: cluster %s %3d" $cluster [dict get $by_cluster $cluster]]
}

# COVERAGE
# Every register needs a spare of every kind within reach, Manhattan, centre to centre. Sites
# are bucketed by the reach, so that only the nine buckets around a register are searched.
set buckets [dict create]
dict for {kind points} $sites {
  foreach point $points {
    lassign $point x y
    dict lappend buckets [list $kind [expr {$x / $reach}] [expr {$y / $reach}]] $point
  }
}
set registers 0
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $spares $name]} {
    continue
  }
  incr registers
  lassign [center $inst] x y
  set column [expr {$x / $reach}]
  set row [expr {$y / $reach}]
  set worst 0
  set worst_kind ""
  foreach {kind master group} $::spare_kinds {
    set best ""
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        set key [list $kind [expr {$column + $i}] [expr {$row + $j}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach point [dict get $buckets $key] {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best eq "" || $best > $reach} {
      foreach point [expr {[dict exists $sites $kind] ? [dict get $sites $kind] : {}}] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$best eq ""} {
        miss coverage "$name has no $kind at all"
        set best [expr {100 * $reach}]
        continue
      }
      miss coverage [format "%s has no %s within %.1f um (nearest %.1f um)" $name $kind \
        $::env(SPARE_REACH_MAX) [expr {double($best) / $dbu}]]
    }
    if {$best > $worst} {
      set worst $best
      set worst_kind $kind
    }
  }
  if {$worst > $farthest} {
    set farthest $worst
    set farthest_name "$name ($worst_kind)"
  }
}
if {$registers == 0} {
  error "check_spares: no registers found in $::env(CHECK_DESIGN)"
}
puts [format "check_spares: %d registers, farthest %s at %.1f um (limit %.1f)" $registers \
  $farthest_name [expr {double($farthest) / $dbu}] $::env(SPARE_REACH_MAX)]
dict for {kind count} $::shown {
  if {$count > 5} {
    puts "check_spares: [expr {$count - 5}] more $kind misses not shown"
  }
}

if {$::misses > 0} {
  puts "check_spares: FAIL, $::misses misses"
  exit 1
}
puts "check_spares: PASS"
