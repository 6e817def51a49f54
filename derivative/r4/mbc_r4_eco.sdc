source [file join [file dirname [info script]] .. .. constraints mbc_func.sdc]

# RESET AIM
# The routed block's ECO repairs the core reset's paths against a tighter bound than the
# constraints give, so that the pair's feed to each copy's rst_n pin keeps 180 ps. That feed
# took 157 ps in run 023, where the routed block's own 155 ps of slack left the pair's flat
# timing 2.4 ps short at SS.
set_max_delay -ignore_clock_latency 820 -from [get_ports rst_n]
