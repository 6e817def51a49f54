source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
# The blocks' views are written without derates, so these apply once, to the views' arcs too.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Scan muxes on the data path in operation
  set_case_analysis 0 [get_ports scan_en]
}
# Clock gates, reset bypasses and SRAM enables work as in operation.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports -filter "direction == output" {n_* s_* scan_out*}]
set_load 4 [get_ports -filter "direction == output" {hw_* he_* ring_out_*}]

# CLK: NORTH AND SOUTH OF BOTH COPIES
# Chain 15 of each copy is on ring_clk. The views' arcs know no case analysis on scan_en, so
# its ports are timed on ring_clk in this mode too, with the budgets of the other scan ports.
set north_inputs [get_ports -filter {direction == input && name != scan_in_0[15] && name != scan_in_1[15]} \
  {n_* s_ready_* scan_in* scan_en test_mode}]
set south_outputs [get_ports -filter {direction == output && name != scan_out_0[15] && name != scan_out_1[15]} \
  {s_* n_*_ready_* scan_out*}]
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 400 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs
set_output_delay {*}$clk_outside -max 450 $south_outputs
set_output_delay {*}$clk_outside -min 0 $south_outputs

# CLK: WEST AND EAST HALO
# The seam between the copies is internal. The outer halo ports meet further copies of the
# block at the same clock, so they keep the block's half period each way and leave the hold to
# each side.
set halo_inputs [get_ports -filter "direction == input" {hw_* he_*}]
set halo_outputs [get_ports -filter "direction == output" {hw_* he_*}]
set_input_delay {*}$clk_outside -max 416.65 $halo_inputs
set_input_delay {*}$clk_outside -min 0 $halo_inputs
set_output_delay {*}$clk_outside -max 416.65 $halo_outputs
set_output_delay {*}$clk_outside -min 0 $halo_outputs

# RING_CLK: RING AND CHAIN 15 OF BOTH COPIES
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
set chain_inputs [get_ports {scan_in_0[15] scan_in_1[15]}]
set chain_outputs [get_ports {scan_out_0[15] scan_out_1[15]}]
set_input_delay {*}$ring_outside -max 400 $chain_inputs
set_input_delay {*}$ring_outside -min 0 $chain_inputs
set_output_delay {*}$ring_outside -max 450 $chain_outputs
set_output_delay {*}$ring_outside -min 0 $chain_outputs

# RESETS
# Each reset gets an input delay so that no input is left unconstrained. The bound below
# replaces its recovery check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Both resets are asserted asynchronously and released through the blocks' two-stage
# synchronizers, so only the wire to the first stage is bounded, to one clk period.
set_max_delay -ignore_clock_latency 833.3 -from [get_ports {rst_n ring_rst_n}]
# Removal is not checked, because the synchronizer's second stage resolves the release.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
