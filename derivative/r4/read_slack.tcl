foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(SLACK_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# SRAM PATHS
# Worst setup slack of the read paths out of each SRAM, and worst setup and hold slack of the
# paths into it, at the corner of the libraries read.
set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set cell [get_cells [string map {\\ {}} $inst]]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set read_path [find_timing_paths -from $outputs -path_delay max]
  set write_path [find_timing_paths -to $inputs -path_delay max]
  set hold_path [find_timing_paths -to $inputs -path_delay min]
  puts [format "read_slack: %-40s read %7.1f ps, write %7.1f ps, write hold %7.1f ps" \
    [string map {\\ {}} $inst] [expr {[get_property $read_path slack] * 1.0}] \
    [expr {[get_property $write_path slack] * 1.0}] [expr {[get_property $hold_path slack] * 1.0}]]
}
