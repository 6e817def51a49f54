# HOLD REPAIR WITH DELAY CELLS
# Hold repair takes only the kit's delay cells HB2xp67 to HB4xp67, which the platform bars
# with every *xp* cell. The repair picks HB3xp67 among them, which gives about twice the
# delay of BUFx2 at FF for 1.2 times its area, so that an end short of 20 to 30 ps gets one
# cell instead of two. Plain buffers are barred meanwhile, because the repair would prefer
# their smaller area. Setup is repaired before, with the platform's cells.
proc ::repair_hold_with_delay_cells {command} {
  set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set buffers [get_lib_cells {*/BUF*_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  set_dont_use $buffers
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    lappend command {*}$::env(HOLD_REPAIR_ARGS)
  }
  uplevel #0 $command
  unset_dont_use $buffers
  set_dont_use $delay_cells
}

# In the flow's stages, the stock repair step runs setup and then hold this way.
if {[llength [info procs ::repair_timing_helper]] &&
  ![llength [info procs ::stock_repair_timing_helper]]} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {"-hold" ni $args} {
      ::stock_repair_timing_helper -setup {*}[lsearch -all -inline -not -exact $args -setup]
    }
    if {"-setup" ni $args} {
      ::repair_hold_with_delay_cells [list ::stock_repair_timing_helper -hold \
        {*}[lsearch -all -inline -not -exact $args -hold]]
    }
  }
}
