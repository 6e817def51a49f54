include = "signoff/mbc_pair_1g2.limits.toml"
design = "designs/mbc_pair_1g2.json"

[files]
synth = "build/1g2/mbc_pair/synth/mbc_pair.v"
def = "build/1g2/mbc_pair/final/mbc_pair.def"
gds = "build/1g2/mbc_pair/final/mbc_pair.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "mbc"
lef = "build/1g2/mbc/views/mbc.lef"
gds = "build/1g2/mbc/final/mbc.gds"
lib = { slow = "build/1g2/mbc/views/mbc_SS.lib", typical = "build/1g2/mbc/views/mbc_TT.lib", fast = "build/1g2/mbc/views/mbc_FF.lib" }


# CASES AT THE SOURCE RULE'S BOUNDS, DIRECTED CASES AND FAULT CASES
# They count for coverage and the mutant draws. Sign-off's own bench keeps its twelve runs of
# record, and make live runs these as a check of their own.
[[extra_bench]]
top = "mbc_pair_tb"
files = ["build/1g2/source/tb/mbc_tb_source.sv",
         "build/1g2/source/tb/mbc_tb_halo_source.sv",
         "build/1g2/source/tb/mbc_tb_sink.sv",
         "build/1g2/source/tb/mbc_tb_halo_sink.sv",
         "build/1g2/source/tb/mbc_tb_ring.sv",
         "build/1g2/source/tb/mbc_pair_tb.sv"]
plusargs = ["+test=live_band +cases=build/1g2/source/tests/cases",
            "+test=live_band_east +cases=build/1g2/source/tests/cases",
            "+test=live_band_start +cases=build/1g2/source/tests/cases",
            "+test=live_frame_end +cases=build/1g2/source/tests/cases",
            "+test=live_edges +cases=build/1g2/source/tests/cases",
            "+test=live_late_first +cases=build/1g2/source/tests/cases",
            "+test=live_band_2 +cases=build/1g2/source/tests/cases",
            "+test=live_band_start_2 +cases=build/1g2/source/tests/cases",
            "+test=live_frame_end_2 +cases=build/1g2/source/tests/cases",
            "+test=live_edges_2 +cases=build/1g2/source/tests/cases",
            "+test=directed_west_merge +cases=build/1g2/source/tests/cases",
            "+test=directed_seam_merge +cases=build/1g2/source/tests/cases",
            "+test=fetch_order +cases=build/1g2/source/tests/cases",
            "+test=restart_chain +cases=build/1g2/source/tests/cases",
            "+test=restart_chain_part +cases=build/1g2/source/tests/cases",
            "+test=restart_chain_east_part +cases=build/1g2/source/tests/cases",
            "+test=fetch_order_reset +cases=build/1g2/source/tests/cases",
            "+test=fetch_order_reset_b +cases=build/1g2/source/tests/cases",
            "+test=edge_west_set +cases=build/1g2/source/tests/cases",
            "+test=edge_east_clear +cases=build/1g2/source/tests/cases",
            "+test=restart_band_west +cases=build/1g2/source/tests/cases",
            "+test=restart_band_east +cases=build/1g2/source/tests/cases",
            "+test=restart_band_west_held +cases=build/1g2/source/tests/cases",
            "+test=restart_band_east_held +cases=build/1g2/source/tests/cases",
            "+test=restart_seam +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_1 +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_2 +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_3 +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_4 +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_order_1 +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_order_2 +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_order_3 +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_stale +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_ahead +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_ahead_bands +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_band_pause_west +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_band_pause_east +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_band_pause_ready +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_order_mirrored_1 +cases=build/1g2/source/tests/cases",
            "+test=seam_clear_order_mirrored_2 +cases=build/1g2/source/tests/cases",
            "+test=outer_west_join_band_pause +cases=build/1g2/source/tests/cases",
            "+test=outer_east_join_band_pause +cases=build/1g2/source/tests/cases",
            "+test=outer_west_join_band_pause_ready +cases=build/1g2/source/tests/cases",
            "+test=reset_b_behind_west +cases=build/1g2/source/tests/cases",
            "+test=reset_b_behind_east +cases=build/1g2/source/tests/cases",
            "+test=reset_b_behind_west_row_3 +cases=build/1g2/source/tests/cases",
            "+test=reset_b_behind_east_row_3 +cases=build/1g2/source/tests/cases",
            "+test=seam_sof_offsets +cases=build/1g2/source/tests/cases"]
# MODES
[[mode]]
name = "func"
sdc = ["grade/1g2/mbc_pair_1g2_func.sdc"]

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
