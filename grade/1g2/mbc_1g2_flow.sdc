source [file join [file dirname [info script]] mbc_1g2_func.sdc]

# RESET AIM
# The flow builds the core reset's tree against a tighter bound than the constraints give, so
# that the chip's feed to the rst_n pin keeps 150 ps. In the pair that feed took 151 ps and the
# routed block's own 56.6 ps of slack left the pair 94.8 ps short at SS.
set_max_delay -ignore_clock_latency 683.3 -from [get_ports rst_n]
