# Horsens-MBC block, 1.2 GHz grade: the specification's limits for the same block, function, outline and pins at 1.2 GHz
kind = "block"
kit = "asap7"
cells = 100000   # twice the planned 50,000

[limits]
ir_drop_pct = 2.5   # share of 3% per rail; mbc_pair_1g2 holds the other 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 6.0 }   # 5 mW at 1.0 GHz, scaled with the clock

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333   # 1.2 GHz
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
# North and south budgets stay as at 1.0 GHz, since the blocks outside do not change. The halo
# budgets take half the period each way, because the neighbour across each seam is this block.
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
input_pct = [0, 50]
output_pct = [0, 50]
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
figure = "bench_band_pixels_per_kcycle"   # over whole bands: 664 per kcycle at 1.2 GHz is 797 Mpixel/s, 7680 x 4320 x 144 / 6
min = 664

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"   # the block's frozen outline: 207.36 x 306.72 um
min = 63601
max = 63602

[[goal]]
figure = "power_mw"   # TT, workload: 77.62 mW at 1.0 GHz (release 1.3) scaled to 1.2 GHz, plus 5%
max = 97.8
