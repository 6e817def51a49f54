set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set block_name $::env(VIEW_NAME)

# The committed copies of the views must equal a rebuild, so the writer's own first line,
# which names its version, gives way to a line that names the generator.
proc stamp_view {file open_comment close_comment} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set first [string first "\n" $text]
  if {[string match "$open_comment generated-by:*" [string range $text 0 $first]]} {
    set text [string range $text [expr {$first + 1}] end]
  }
  set stamp "$open_comment Generated file, written by make views (flow/views/write_views.tcl) from the routed block.$close_comment"
  set handle [open $file w]
  puts -nonewline $handle "$stamp\n$text"
  close $handle
}
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(VIEW_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# PARASITICS
# The rules hold one model, so one extraction serves every corner.
file copy -force $::env(VIEW_SPEF) $views/${block_name}_$corner.spef
read_spef $views/${block_name}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $views/${block_name}_$corner.lib
stamp_view $views/${block_name}_$corner.lib "/*" " */"

# ABSTRACT AND NETLIST
# Written once, from the session of the slow corner. M1 to M7 are blocked over the whole die,
# so the top routes nothing across the block.
if {$corner ne "SS"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/$block_name.lef

# M8 and M9 hold only the supply straps, which are pins. Their obstructions are taken out of
# the abstract, so that the top can lay its own straps onto the block's.
set handle [open $views/$block_name.lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set dropping [expr {$layer in {M8 M9 V8}}]
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    set in_obstruction 0
    set dropping 0
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set handle [open $views/$block_name.lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
stamp_view $views/$block_name.lef "#" ""
write_verilog $views/$block_name.v

# PIN ORDER
# Offsets are the pin centres along the edge, from the die's south-west corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {[$box xMin] + [$box xMax]}]
      set y [expr {[$box yMin] + [$box yMax]}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set offset [expr {$y / 2.0 / $dbu}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set offset [expr {$y / 2.0 / $dbu}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set offset [expr {$x / 2.0 / $dbu}]
      } else {
        set edge north
        set offset [expr {$x / 2.0 / $dbu}]
      }
      lappend rows [list $edge [[$box getTechLayer] getName] $offset [$bterm getName]]
    }
  }
}
set handle [open $views/${block_name}_pins.txt w]
puts $handle "# Generated file, written by make views (flow/views/write_views.tcl) from the routed block."
puts $handle [format "%-24s %-6s %-6s %10s" pin edge layer offset_um]
foreach row [lsort -index 0 [lsort -real -index 2 $rows]] {
  lassign $row edge layer offset name
  puts $handle [format "%-24s %-6s %-6s %10.3f" $name $edge $layer $offset]
}
close $handle

# CHECK HARNESS
# One instance of the view behind ports of the same names, for the check of the Liberty views.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
  set indices [dict get $buses $name]
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set handle [open $::env(VIEW_HARNESS) w]
puts $handle "module mbc_view_check ("
puts $handle "[join $declarations ",\n"]\n);"
puts $handle "  $block_name u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
