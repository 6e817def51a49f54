# SPARE CELLS
# Clusters of spare gates and flops for later fixes in metal alone. They are sited by query on
# the globally placed design and legalized with the rest by the detailed placement after this.
source [file join [file dirname [info script]] spare_kinds.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACED DESIGN
set dump_file $::env(RESULTS_DIR)/spare_sites.in
set dump [open $dump_file w]
set index [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$inst getName]
  set unit -
  regexp {^(u_[a-z0-9_]+)\.} $name -> unit
  set register [regexp {^(SDF|DFF)} [$master getName]]
  set box [$inst getBBox]
  dict set index $name [dict size $index]
  puts $dump [format "I %s %s %d %.3f %.3f" $name $unit $register \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Global placement leaves some cells over the SRAMs, where no row runs. Sites keep clear of
# every macro by its row halo and a little more.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set keep_out [expr {round(3.0 * $dbu)}]
    puts $dump [format "M %.3f %.3f %.3f %.3f" [expr {double([$box xMin] - $keep_out) / $dbu}] \
      [expr {double([$box yMin] - $keep_out) / $dbu}] [expr {double([$box xMax] + $keep_out) / $dbu}] \
      [expr {double([$box yMax] + $keep_out) / $dbu}]]
  }
}

# Clock, reset and other wide nets would join every unit into one.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set members [dict create]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $index $name]} {
      dict set members [dict get $index $name] 1
    }
  }
  if {[dict size $members] >= 2 && [dict size $members] <= 24} {
    puts $dump "N [dict keys $members]"
  }
}
close $dump

# SITES
set sites_file $::env(RESULTS_DIR)/spare_sites.txt
set spares_per_cluster [expr {[llength $::spare_kinds] / 3}]
puts [exec python3 [file join [file dirname [info script]] spare_sites.py] $dump_file $sites_file \
  $spares_per_cluster $::env(SPARE_REACH)]

# CLUSTERS
# Each cluster is laid out in three short rows around its site. Every input is held low by
# one of the cluster's tie cells, which also holds a flop's clock pin, so the tree builder
# never sees a spare flop as a sink. dont_touch goes on the gates, the tie cells and their nets
# now, and on the flops only once the tree stands (cts_post.tcl), since a dont_touch flop
# stops the tree builder.
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set list_file [open $::env(RESULTS_DIR)/spares.txt w]
set sites [open $sites_file]
set created 0
while {[gets $sites line] >= 0} {
  lassign $line cluster unit x y
  set prefix [format spare_c%02d $cluster]
  set cells {}
  set ties [dict create]
  foreach group $::spare_ties {
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie_$group]
    set net [odb::dbNet_create $block ${prefix}_low_$group]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    dict set ties $group $net
    lappend cells $tie
  }
  foreach {kind master_name group} $::spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $ties $group]
      }
    }
    if {![string match flop* $kind]} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  dict for {group net} $ties {
    $net setDoNotTouch 1
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + 1}]
  set left [expr {round($x * $dbu) - $row_width / 2}]
  set cursor 0
  set row -1
  foreach inst $cells {
    if {$cursor == 0 || $cursor + [[$inst getMaster] getWidth] > $row_width} {
      set cursor 0
      incr row
    }
    $inst setLocation [expr {$left + $cursor}] [expr {round($y * $dbu) + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    lassign [$inst getLocation] cell_x cell_y
    puts $list_file [format "%s %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      $prefix $unit [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}]]
    incr created
  }
}
close $sites
close $list_file

# The new cells' supply pins join the grid's nets by the floorplan's rules.
global_connect
puts "spares: $created cells, listed in $::env(RESULTS_DIR)/spares.txt"
