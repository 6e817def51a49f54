# Horsens-MBC derivative mbc_r4: REACH 4, ten SRAMs, one to nine taps, on its own outline: the specification's limits
kind = "block"
kit = "asap7"
cells = 120000   # twice the derivative's estimate of 60,000 at REACH 4

[limits]
ir_drop_pct = 2.5   # share of 3% per rail; mbc_pair_r4 holds the other 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 5.0 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["n_*", "s_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hw_*", "he_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]   # every other port in shift, the scan ports among them
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_pixels_per_kcycle"   # within a band: four pixels every five cycles
min = 800

[[goal]]
figure = "bench_band_pixels_per_kcycle"   # over whole bands: 7680 x 4320 x 120 / 6 pixels per second at 1 GHz; 727 planned at REACH 4
min = 664

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"   # outline fixed at the derivative's RTL freeze: 224.640 x 341.280 um, 48% starting utilization, height 1.52 x width
min = 76665
max = 76666
