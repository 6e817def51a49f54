# CLK / RING_CLK: CONFIGURATION CROSSING
# Flat timing of the pair sees the copies' configuration crossing, which the pair's own
# constraints can't name inside the views. It gets the block's bound, one clk period (833.3 ps)
# each way and no hold, because two-stage synchronizers capture the data.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
