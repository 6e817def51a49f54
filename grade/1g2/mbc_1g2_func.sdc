# Horsens-MBC, 1.2 GHz grade: operation (func). The block's operating constraints with clk at
# 833.3 ps; every other line is as in the 1.0 GHz constraints.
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
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# TEST CONTROLS
# The scan muxes select the data path in operation. The flow leaves scan_en free instead.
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

# CLK: NORTH AND SOUTH
# The fetch unit and the output composer outside keep their timing at 1.2 GHz, so the outside
# budgets stay 400 ps in and 450 ps out, as at 1.0 GHz, and leave 433 and 383 ps inside.
set north_inputs [get_ports -filter {direction == input && name != scan_in[15]} \
  {n_* s_ready scan_in* scan_en test_mode}]
set south_outputs [get_ports -filter {direction == output && name != scan_out[15]} \
  {s_* n_*_ready scan_out*}]
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 400 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs
set_output_delay {*}$clk_outside -max 450 $south_outputs
set_output_delay {*}$clk_outside -min 0 $south_outputs

# CLK: WEST AND EAST HALO
# The neighbour across each seam is this same block at the same clock, so each side takes half
# the period and the two budgets add up to one period. The 0 ps minimum leaves the seam's hold
# to each side.
set halo_inputs [get_ports -filter "direction == input" {hw_* he_*}]
set halo_outputs [get_ports -filter "direction == output" {hw_* he_*}]
set_input_delay {*}$clk_outside -max 416.65 $halo_inputs
set_input_delay {*}$clk_outside -min 0 $halo_inputs
set_output_delay {*}$clk_outside -max 416.65 $halo_outputs
set_output_delay {*}$clk_outside -min 0 $halo_outputs

# RING_CLK: RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# RING_CLK: SCAN CHAIN 15
# Chain 15 holds the ring_clk flops, so its ports take the north and south budgets on ring_clk.
set_input_delay {*}$ring_outside -max 400 [get_ports scan_in[15]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$ring_outside -max 450 [get_ports scan_out[15]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[15]]

# RESETS
# Each reset gets an input delay so that no input is left unconstrained. The bound below
# replaces its recovery check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# Both resets are asserted asynchronously and released through two-stage synchronizers, so
# only the wire to the first stage is bounded, to one clk period.
set_max_delay -ignore_clock_latency 833.3 -from [get_ports {rst_n ring_rst_n}]
# Removal is not checked, because the synchronizer's second stage resolves the release.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CONFIGURATION CROSSING
# The shadow stays stable from one ring_clk cycle before the request rises until two cycles
# after it falls, and request and acknowledge pass two-stage synchronizers. So the paths into
# the core are bounded to one clk period instead of a synchronous check.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and status bits return through two-stage synchronizers and get the same bound.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is not checked between the unrelated clocks, because the synchronizers capture the data.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same holds for the way back.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
