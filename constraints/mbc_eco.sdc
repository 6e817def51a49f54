source [file join [file dirname [info script]] mbc_func.sdc]

# RESET AIM
# The routed block's ECO repairs the core reset's paths against a tighter bound than the
# constraints give, so that the pair's feed to each copy's rst_n pin keeps 180 ps. Release 1.8's
# restart logic lengthened the reset's path to the writer's part counts, and the base pair's flat
# timing then missed it by 9.6 ps at SS.
set_max_delay -ignore_clock_latency 820 -from [get_ports rst_n]
