# Horsens-MBC block after ECO 1 (conf_hi = 255 turns the pass-through off, in metal alone): the specification's limits, as for the block
kind = "block"
kit = "asap7"
cells = 100000   # twice the planned 50,000

[limits]
ir_drop_pct = 2.5   # share of 3% per rail; mbc_pair holds the other 0.5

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
figure = "bench_band_pixels_per_kcycle"   # over whole bands: 7680 x 4320 x 120 / 6 pixels per second at 1 GHz
min = 664

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"   # outline fixed at RTL freeze: 207.36 x 306.72 um, 48% starting utilization, height 1.48 x width
min = 63601
max = 63602
