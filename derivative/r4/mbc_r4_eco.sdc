source [file join [file dirname [info script]] .. .. constraints mbc_func.sdc]

# RESET AIM
# The routed block's ECO repairs the core reset's paths against a tighter bound than the
# constraints give, so that the pair's feed to each copy's rst_n pin keeps 180 ps. That feed
# took 157 ps in run 023, where the routed block's own 155 ps of slack left the pair's flat
# timing 2.4 ps short at SS.
set_max_delay -ignore_clock_latency 820 -from [get_ports rst_n]

# OUTPUT SLEW
# The constraints set no slew limit at the outputs, so repair left scan_out[15] on a 289 um wire
# from one BUFx4 (352 ps at the pin at SS in run 025), which the pair's sign-off judges at the
# copy's pin against 320 ps. The ECO's repair buffers every output above this limit.
set_max_transition 200 [all_outputs]
