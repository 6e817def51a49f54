read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH_MAX) * $dbu}]
set prefix $::env(ECO_NAME)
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

proc connections {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend found "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return [lsort $found]
}

# A pin of the description, written without the database's escapes
proc find_pin {block text} {
  lassign [split $text /] pattern pin
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "check_spares: $text matches [llength $found] instances"
  }
  return [[lindex $found 0] findITerm $pin]
}

# SPARE LIST
# name, master, cluster, unit, x, y, used or unused, and a used spare's connections
set spares [dict create]
set list_file [open $::env(SPARE_LIST)]
while {[gets $list_file line] >= 0} {
  if {[llength $line] < 7 || [lindex $line 6] ni {used unused}
      || ([lindex $line 6] eq "unused" && [llength $line] != 7)} {
    error "check_spares: unparsed line in $::env(SPARE_LIST): $line"
  }
  dict set spares [lindex $line 0] $line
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

# DESCRIPTION
set described [dict create]
set moves {}
set handle [open $::env(ECO_CHANGE)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  switch [lindex $words 0] {
    gate {
      dict incr described [lindex $words 1]
    }
    pin {
      lappend moves [lrange $words 1 end]
    }
  }
}
close $handle
if {[dict size $described] == 0} {
  error "check_spares: no gates in $::env(ECO_CHANGE)"
}

# SPARES
# An unused spare must stand as the base left it: same master and place, dont_touch, inputs on
# its own cluster's tie net alone and outputs open. A used one must have exactly the connections
# that the list gives.
set used_by_kind [dict create]
set left_by_kind [dict create]
set left_sites [dict create]
set all_sites [dict create]
dict for {name line} $spares {
  lassign $line name master cluster unit x y state
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss missing "$name ($master, $cluster) is not in the layout"
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] ne $master} {
    miss master "$name is [[$inst getMaster] getName], listed as $master"
  }
  if {abs($inst_x - round($x * $dbu)) > 1 || abs($inst_y - round($y * $dbu)) > 1} {
    miss moved [format "%s stands at %.3f %.3f, listed at %.3f %.3f" $name \
      [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] $x $y]
  }
  if {![$inst isDoNotTouch]} {
    miss dont_touch "$name has no dont_touch"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    miss placed "$name is [$inst getPlacementStatus]"
  }
  if {[string match CORE_TIE* [[$inst getMaster] getType]]} {
    continue
  }
  set kind [lindex [split $master _] 0]
  dict lappend all_sites $kind [center $inst]

  if {$state eq "used"} {
    dict incr used_by_kind $kind
    if {[connections $inst] ne [lsort [lrange $line 7 end]]} {
      miss used "$name has [connections $inst], listed with [lrange $line 7 end]"
    }
    continue
  }

  dict incr left_by_kind $kind
  dict lappend left_sites $kind [center $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        miss supply "$name/[[$iterm getMTerm] getName] is on no supply net"
      }
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        miss unlisted_use "$pin drives [$net getName], but $name is listed as unused"
      }
      continue
    }
    if {$net eq "NULL"} {
      miss tie "$pin is unconnected"
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {[$other isOutputSignal]} {
        if {![string match ${cluster}_tie_* $other_name]} {
          miss unlisted_use "$pin is on [$net getName], driven by $other_name, but $name is listed as unused"
        }
      } elseif {![dict exists $spares $other_name]} {
        miss unlisted_use "$pin shares [$net getName] with $other_name, but $name is listed as unused"
      }
    }
  }
}

# THE PATCH
# The spares in use must be exactly the gates of the description, kind by kind, and the pins
# that it moves must be on its new nets.
set kinds [lsort -unique [concat [dict keys $described] [dict keys $used_by_kind]]]
foreach kind $kinds {
  set wanted [expr {[dict exists $described $kind] ? [dict get $described $kind] : 0}]
  set used [expr {[dict exists $used_by_kind $kind] ? [dict get $used_by_kind $kind] : 0}]
  if {$wanted != $used} {
    miss patch "$used spares of kind $kind are in use, the description has $wanted"
  }
}
foreach move $moves {
  lassign $move text net_name
  set net [[find_pin $block $text] getNet]
  if {$net eq "NULL" || [$net getName] ne "${prefix}_$net_name"} {
    miss patch "$text is not on ${prefix}_$net_name"
  }
}

foreach kind [lsort [dict keys $all_sites]] {
  set used [expr {[dict exists $used_by_kind $kind] ? [dict get $used_by_kind $kind] : 0}]
  set left [expr {[dict exists $left_by_kind $kind] ? [dict get $left_by_kind $kind] : 0}]
  puts [format "check_spares: kind %-8s %3d used %4d left" $kind $used $left]
}

# COVERAGE LOST
# Reach is a property of the base, so registers that lost their last spare of a kind within
# reach are counted and named, not failed.
proc nearest {sites kind x y} {
  set best ""
  if {[dict exists $sites $kind]} {
    foreach point [dict get $sites $kind] {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}
set registers 0
set lost 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $spares $name]} {
    continue
  }
  incr registers
  lassign [center $inst] x y
  set kinds_lost {}
  foreach kind [dict keys $used_by_kind] {
    set before [nearest $all_sites $kind $x $y]
    set after [nearest $left_sites $kind $x $y]
    if {$before ne "" && $before <= $reach && ($after eq "" || $after > $reach)} {
      lappend kinds_lost $kind
    }
  }
  if {$kinds_lost ne {}} {
    incr lost
    puts "check_spares: lost within $::env(SPARE_REACH_MAX) um: $name [join $kinds_lost ,]"
  }
}
if {$registers == 0} {
  error "check_spares: no registers found in $::env(CHECK_DESIGN)"
}
puts "check_spares: $lost of $registers registers lost their last spare of some kind within $::env(SPARE_REACH_MAX) um"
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
