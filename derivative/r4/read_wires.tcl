# Read-data wires of every SRAM on a placed database: the longest Manhattan distance from a
# read-data pin to a register or gate that it drives, and the total half-perimeter of the
# SRAM's read-data nets.
read_db $::env(WIRES_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set worst 0
set worst_name ""
set all_perimeter 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set longest 0
  set total 0
  set count 0
  set perimeter 0
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] ok x y
    set box [list $x $y $x $y]
    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $inst} continue
      lassign [$sink getAvgXY] ok sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      lassign $box x_min y_min x_max y_max
      set box [list [expr {min($x_min, $sink_x)}] [expr {min($y_min, $sink_y)}] \
        [expr {max($x_max, $sink_x)}] [expr {max($y_max, $sink_y)}]]
      set total [expr {$total + $distance}]
      incr count
      if {$distance > $longest} {
        set longest $distance
      }
    }
    lassign $box x_min y_min x_max y_max
    set perimeter [expr {$perimeter + $x_max - $x_min + $y_max - $y_min}]
  }
  set all_perimeter [expr {$all_perimeter + $perimeter}]
  set name [string map {\\ {}} [$inst getName]]
  puts [format "read_wires: %-40s %-4s longest %6.1f um, mean %6.1f um, nets %7.0f um" $name \
    [$inst getOrient] [expr {double($longest) / $dbu}] [expr {$count ? double($total) / $count / $dbu : 0}] \
    [expr {double($perimeter) / $dbu}]]
  if {$longest > $worst} {
    set worst $longest
    set worst_name $name
  }
}
puts [format "read_wires: worst %.1f um, from %s; read-data nets %.0f um in all" \
  [expr {double($worst) / $dbu}] $worst_name [expr {double($all_perimeter) / $dbu}]]
