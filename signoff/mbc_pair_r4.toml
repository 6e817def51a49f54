include = "signoff/mbc_pair_r4.limits.toml"
design = "designs/mbc_pair_r4.json"

[files]
synth = "build/r4/mbc_pair_r4/synth/mbc_pair_r4.v"
def = "build/r4/mbc_pair_r4/final/mbc_pair_r4.def"
gds = "build/r4/mbc_pair_r4/final/mbc_pair_r4.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "mbc_r4"
lef = "build/r4/mbc_r4/views/mbc_r4.lef"
gds = "build/r4/mbc_r4/final/mbc_r4.gds"
lib = { slow = "build/r4/mbc_r4/views/mbc_r4_SS.lib", typical = "build/r4/mbc_r4/views/mbc_r4_TT.lib", fast = "build/r4/mbc_r4/views/mbc_r4_FF.lib" }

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


# CASES AT THE SOURCE RULE'S BOUNDS, DIRECTED CASES AND FAULT CASES
# They count for coverage and the mutant draws at REACH 4. Sign-off's own bench keeps its twelve
# runs of record, and make r4-live runs these as a check of their own.
[[extra_bench]]
top = "mbc_pair_tb"
files = ["build/r4/source/tb/mbc_tb_source.sv",
         "build/r4/source/tb/mbc_tb_halo_source.sv",
         "build/r4/source/tb/mbc_tb_sink.sv",
         "build/r4/source/tb/mbc_tb_halo_sink.sv",
         "build/r4/source/tb/mbc_tb_ring.sv",
         "build/r4/source/tb/mbc_pair_tb.sv"]
plusargs = ["+test=live_band +cases=build/r4/source/tests/cases",
            "+test=live_band_east +cases=build/r4/source/tests/cases",
            "+test=live_band_start +cases=build/r4/source/tests/cases",
            "+test=live_frame_end +cases=build/r4/source/tests/cases",
            "+test=live_edges +cases=build/r4/source/tests/cases",
            "+test=live_late_first +cases=build/r4/source/tests/cases",
            "+test=directed_west_merge +cases=build/r4/source/tests/cases",
            "+test=directed_seam_merge +cases=build/r4/source/tests/cases",
            "+test=directed_first_row +cases=build/r4/source/tests/cases",
            "+test=fetch_order +cases=build/r4/source/tests/cases",
            "+test=restart_chain +cases=build/r4/source/tests/cases",
            "+test=restart_chain_part +cases=build/r4/source/tests/cases",
            "+test=restart_chain_east_part +cases=build/r4/source/tests/cases",
            "+test=fetch_order_reset +cases=build/r4/source/tests/cases",
            "+test=fetch_order_reset_b +cases=build/r4/source/tests/cases",
            "+test=edge_west_set +cases=build/r4/source/tests/cases",
            "+test=edge_west_clear +cases=build/r4/source/tests/cases",
            "+test=edge_east_clear +cases=build/r4/source/tests/cases",
            "+test=restart_band_west +cases=build/r4/source/tests/cases",
            "+test=restart_band_east +cases=build/r4/source/tests/cases",
            "+test=restart_band_west_held +cases=build/r4/source/tests/cases",
            "+test=restart_band_east_held +cases=build/r4/source/tests/cases",
            "+test=restart_seam +cases=build/r4/source/tests/cases",
            "+test=seam_clear_1 +cases=build/r4/source/tests/cases",
            "+test=seam_clear_2 +cases=build/r4/source/tests/cases",
            "+test=seam_clear_3 +cases=build/r4/source/tests/cases",
            "+test=seam_clear_4 +cases=build/r4/source/tests/cases",
            "+test=seam_clear_order_1 +cases=build/r4/source/tests/cases",
            "+test=seam_clear_order_2 +cases=build/r4/source/tests/cases",
            "+test=seam_clear_order_3 +cases=build/r4/source/tests/cases",
            "+test=seam_clear_stale +cases=build/r4/source/tests/cases",
            "+test=seam_clear_ahead +cases=build/r4/source/tests/cases",
            "+test=seam_clear_ahead_bands +cases=build/r4/source/tests/cases",
            "+test=seam_clear_band_pause_west +cases=build/r4/source/tests/cases",
            "+test=seam_clear_band_pause_east +cases=build/r4/source/tests/cases",
            "+test=seam_clear_band_pause_ready +cases=build/r4/source/tests/cases",
            "+test=seam_clear_order_mirrored_1 +cases=build/r4/source/tests/cases",
            "+test=seam_clear_order_mirrored_2 +cases=build/r4/source/tests/cases",
            "+test=outer_west_join_band_pause +cases=build/r4/source/tests/cases",
            "+test=outer_east_join_band_pause +cases=build/r4/source/tests/cases",
            "+test=outer_west_join_band_pause_ready +cases=build/r4/source/tests/cases",
            "+test=reset_b_behind_west +cases=build/r4/source/tests/cases",
            "+test=reset_b_behind_east +cases=build/r4/source/tests/cases",
            "+test=reset_b_behind_west_row_3 +cases=build/r4/source/tests/cases",
            "+test=reset_b_behind_east_row_3 +cases=build/r4/source/tests/cases",
            "+test=seam_sof_offsets +cases=build/r4/source/tests/cases"]
defines = ["MBC_R4"]
