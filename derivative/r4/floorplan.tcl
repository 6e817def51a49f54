set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach $::env(REACH)
set master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [$master getWidth]
set sram_height [$master getHeight]

# SRAMS BY REFERENCE
# The line buffer generates g_a[j] and g_b[j] for j = 0..REACH, so every SRAM's path holds
# one of them as a whole level (g_<reference>[<j>], brackets escaped or not).
set level {(?:^|[./])g_([ab])\[([0-9]+)\][./]}
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $level $name -> reference index]} {
    error "floorplan.tcl: SRAM $name lies in no g_a\[j\] or g_b\[j\]"
  }
  dict set srams $reference $index $inst
}
set count [tcl::mathop::+ {*}[lmap reference [dict keys $srams] {dict size [dict get $srams $reference]}]]
if {$count != 2 * ($reach + 1)} {
  error "floorplan.tcl: $count SRAMs found, REACH $reach needs [expr {2 * ($reach + 1)}]"
}
foreach reference {a b} {
  for {set j 0} {$j <= $reach} {incr j} {
    if {![dict exists $srams $reference $j]} {
      error "floorplan.tcl: no SRAM for g_$reference\[$j\]"
    }
  }
}

# PIN TRACKS
# Every signal pin sits on M4 at the same offset modulo the M4 pitch, so one pin gives the
# offset. A vertically flipped SRAM mirrors it about the SRAM's height.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} break
}
set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]

# Highest origin at or below y that puts the pins on M4 tracks.
proc on_pin_track {y pin origin step} {
  return [expr {$y - (($y + $pin - $origin) % $step)}]
}

# COLUMNS
# A in the two west columns and B in the two east ones, flush with the core edges and back
# to back in the middle. Each reference's pin edges face its aisle: the column west of an
# aisle is mirrored (MY), the one east of it is not (R0). The three-high stack of each
# reference (even j) stands in the outer column in the stacked arrangement, and in the inner
# column in the middle arrangement.
set arrangement $::env(SRAM_ARRANGEMENT)
if {$arrangement ni {stacked middle}} {
  error "floorplan.tcl: SRAM_ARRANGEMENT is $arrangement, not stacked or middle"
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set west_outer [list [$core xMin] MY R180]
set west_inner [list [expr {$centre - $sram_width}] R0 MX]
set east_inner [list $centre MY R180]
set east_outer [list [expr {[$core xMax] - $sram_width}] R0 MX]
if {$arrangement eq "stacked"} {
  set columns [dict create a,0 $west_outer a,1 $west_inner b,1 $east_inner b,0 $east_outer]
} else {
  set columns [dict create a,0 $west_inner a,1 $west_outer b,1 $east_outer b,0 $east_inner]
}
if {$centre - 2 * $sram_width < [$core xMin]} {
  error "floorplan.tcl: the core is too narrow for four SRAM columns"
}

# STACKS
# Stacks are centred in the core height and share their rows. In the stacked arrangement
# every second SRAM from the top is flipped vertically, as in the block, so the read-data pin
# groups of the top two rows meet at their boundary and the third row's lie at its foot. In
# the middle arrangement the third row is flipped as well, so its read-data pins face the
# middle row from below. The track rule leaves 0.024 um (plus whole M4 pitches) between a
# flipped and an upright SRAM. The SRAMs' M4 obstructions count as wide metal, which needs
# 0.072 um, so each SRAM below the first keeps one M4 pitch more.
set wide_spacing [expr {round(0.072 * $dbu)}]
set rows [expr {($reach + 2) / 2}]
set flips {}
for {set row 0} {$row < $rows} {incr row} {
  lappend flips [expr {$arrangement eq "middle" ? $row > 0 : $row % 2}]
}
set stack_height [expr {$rows * $sram_height}]
set top [expr {([$core yMin] + [$core yMax] + $stack_height) / 2}]
set row_y {}
for {set row 0} {$row < $rows} {incr row} {
  set pin [expr {[lindex $flips $row] ? $sram_height - $pin_offset : $pin_offset}]
  set gap [expr {$row > 0 ? $wide_spacing : 0}]
  set y [on_pin_track [expr {$top - $sram_height - $gap}] $pin $track_origin $track_step]
  lappend row_y $y
  set top $y
}
if {$top < [$core yMin]} {
  error "floorplan.tcl: the core is too low for $rows SRAM rows"
}

# PLACEMENT
foreach reference {a b} {
  dict for {j inst} [dict get $srams $reference] {
    lassign [dict get $columns $reference,[expr {$j % 2}]] x upright flipped
    set row [expr {$j / 2}]
    $inst setOrient [expr {[lindex $flips $row] ? $flipped : $upright}]
    $inst setLocation $x [lindex $row_y $row]
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double($x) / $dbu}] [expr {double([lindex $row_y $row]) / $dbu}]]
  }
}

# EMPTY SLOTS
# Where a column holds one SRAM fewer than the others, its empty slot gets a soft blockage,
# which keeps global placement out and leaves taps and legalization free. Left open, it drew
# reference B's capture registers 140 um below their SRAM in run 022, since it lies beside
# the filters that they feed.
foreach reference {a b} {
  set column [dict get $columns $reference,1]
  set filled [expr {($reach + 1) / 2}]
  for {set row $filled} {$row < $rows} {incr row} {
    set x [lindex $column 0]
    set y [lindex $row_y $row]
    set blockage [odb::dbBlockage_create $block $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
    $blockage setSoft
    puts [format "floorplan: slot of g_%s row %d blocked at %8.3f %8.3f" $reference $row \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# READ CAPTURE
# With CAPTURE_ROWS set (rows from the top), the read-data gates and capture registers of each
# reference are kept in a region over its aisle at those rows, and with CAPTURE_CELLS set to
# registers only the registers. Each capture register takes one bit from every SRAM of its
# reference. The region shortens the read wires but lengthens the row alignment behind them
# (run 023), so the default leaves it out.
if {[info exists ::env(CAPTURE_ROWS)]} {
  set capture_rows [expr {$::env(CAPTURE_ROWS)}]
  set region_bottom [lindex $row_y [tcl::mathfunc::max {*}$capture_rows]]
  set region_top [expr {[lindex $row_y [tcl::mathfunc::min {*}$capture_rows]] + $sram_height}]
  set registers_only [expr {[info exists ::env(CAPTURE_CELLS)] && $::env(CAPTURE_CELLS) eq "registers"}]
  foreach reference {a b} {
    set edges {}
    foreach j {0 1} {
      set x [lindex [dict get $columns $reference,$j] 0]
      lappend edges $x [expr {$x + $sram_width}]
    }
    set edges [lsort -integer $edges]
    set aisle_left [lindex $edges 1]
    set aisle_right [lindex $edges 2]
    set members [dict create]
    dict for {j inst} [dict get $srams $reference] {
      foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
          set cell [$sink getInst]
          if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
          set sequential [[$cell getMaster] isSequential]
          if {$sequential || !$registers_only} {
            dict set members [$cell getName] $cell
          }
          if {$sequential} continue
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach next [[$output getNet] getITerms] {
              set next_cell [$next getInst]
              if {![[$next_cell getMaster] isBlock] &&
                  (!$registers_only || [[$next_cell getMaster] isSequential])} {
                dict set members [$next_cell getName] $next_cell
              }
            }
          }
        }
      }
    }
    set region [odb::dbRegion_create $block read_capture_$reference]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $aisle_left $region_bottom $aisle_right $region_top
    set group [odb::dbGroup_create $region read_capture_$reference]
    dict for {name cell} $members {
      $group addInst $cell
    }
    puts [format "floorplan: %d cells of reference %s in %.3f %.3f %.3f %.3f" [dict size $members] $reference \
      [expr {double($aisle_left) / $dbu}] [expr {double($region_bottom) / $dbu}] \
      [expr {double($aisle_right) / $dbu}] [expr {double($region_top) / $dbu}]]
  }
}
