foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(SHARE_DESIGN)
read_sdc $::env(SHARE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES AGAINST THE BLOCK
# Cells are the standard cells without fillers, decaps and taps. Leakage is the Liberty's
# static figure at this corner, summed over the cells.
set totals [dict create block_cells 0 block_area 0.0 block_leakage 0.0 \
  spare_cells 0 spare_area 0.0 spare_leakage 0.0]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set leakage [lindex [sta::instance_power $inst [sta::cmd_corner]] 2]
  set group [expr {[string match spare_* [$db_inst getName]] ? "spare" : "block"}]
  foreach part {block spare} {
    if {$part eq "block" || $group eq "spare"} {
      dict incr totals ${part}_cells
      dict set totals ${part}_area [expr {[dict get $totals ${part}_area] + $area}]
      dict set totals ${part}_leakage [expr {[dict get $totals ${part}_leakage] + $leakage}]
    }
  }
}
if {[dict get $totals spare_cells] == 0} {
  error "spare_share: no spare cells in $::env(SHARE_DESIGN)"
}
foreach {item unit scale} {cells "" 1 area um2 1 leakage uW 1e6} {
  set spare [expr {[dict get $totals spare_$item] * $scale}]
  set all [expr {[dict get $totals block_$item] * $scale}]
  puts [format "spare_share: %-8s spares %10.3f of %12.3f %-3s (%.2f %%)" $item $spare $all $unit \
    [expr {100.0 * $spare / $all}]]
}
