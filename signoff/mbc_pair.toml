include = "signoff/mbc_pair.limits.toml"
design = "designs/mbc_pair.json"

[files]
synth = "build/mbc_pair/synth/mbc_pair.v"
def = "build/mbc_pair/final/mbc_pair.def"
gds = "build/mbc_pair/final/mbc_pair.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "mbc"
lef = "build/mbc/views/mbc.lef"
gds = "build/mbc/final/mbc.gds"
lib = { slow = "build/mbc/views/mbc_SS.lib", typical = "build/mbc/views/mbc_TT.lib", fast = "build/mbc/views/mbc_FF.lib" }


# CASES AT THE SOURCE RULE'S BOUNDS, DIRECTED CASES AND FAULT CASES
# They count for coverage and the mutant draws. Sign-off's own bench keeps its twelve runs of
# record, and make live runs these as a check of their own.
[[extra_bench]]
top = "mbc_pair_tb"
files = ["tb/mbc_tb_source.sv",
         "tb/mbc_tb_halo_source.sv",
         "tb/mbc_tb_sink.sv",
         "tb/mbc_tb_halo_sink.sv",
         "tb/mbc_tb_ring.sv",
         "tb/mbc_pair_tb.sv"]
plusargs = ["+test=live_band",
            "+test=live_band_east",
            "+test=live_band_start",
            "+test=live_frame_end",
            "+test=live_edges",
            "+test=live_late_first",
            "+test=directed_west_merge",
            "+test=directed_seam_merge",
            "+test=fetch_order",
            "+test=restart_chain",
            "+test=restart_chain_part",
            "+test=restart_chain_east_part",
            "+test=fetch_order_reset",
            "+test=fetch_order_reset_b",
            "+test=edge_west_set",
            "+test=edge_east_clear",
            "+test=restart_band_west",
            "+test=restart_band_east",
            "+test=restart_band_west_held",
            "+test=restart_band_east_held",
            "+test=restart_seam",
            "+test=seam_clear_1",
            "+test=seam_clear_2",
            "+test=seam_clear_3",
            "+test=seam_clear_4",
            "+test=seam_clear_order_1",
            "+test=seam_clear_order_2",
            "+test=seam_clear_order_3",
            "+test=seam_clear_stale",
            "+test=seam_clear_ahead",
            "+test=seam_clear_ahead_bands",
            "+test=seam_clear_band_pause_west",
            "+test=seam_clear_band_pause_east",
            "+test=seam_clear_band_pause_ready",
            "+test=seam_clear_order_mirrored_1",
            "+test=seam_clear_order_mirrored_2",
            "+test=outer_west_join_band_pause",
            "+test=outer_east_join_band_pause",
            "+test=outer_west_join_band_pause_ready",
            "+test=reset_b_behind_west",
            "+test=reset_b_behind_east",
            "+test=reset_b_behind_west_row_3",
            "+test=reset_b_behind_east_row_3",
            "+test=seam_sof_offsets"]
# MODES
[[mode]]
name = "func"
sdc = ["constraints/mbc_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbc_pair_shift.sdc"]

# CROSSINGS
# Each copy takes both resets at its pins and releases them through its own two-stage
# synchronizers, which the block's own sign-off checks. The synchronizers lie inside the
# copies' views, so at this level the scheme is taken on its reason.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_west.rst_n", "u_east.rst_n"]
reason = "the core reset goes straight to both copies, each of which asserts it at once and releases it through a two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_west.ring_rst_n", "u_east.ring_rst_n"]
reason = "the ring reset goes straight to both copies, each of which asserts it at once and releases it through a two-stage synchronizer on ring_clk"
