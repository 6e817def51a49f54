include = "signoff/mbc_pair_eco1.limits.toml"
design = "designs/mbc_pair_eco1.json"

[files]
synth = "build/eco1/mbc_pair/synth/mbc_pair.v"
def = "build/eco1/mbc_pair/final/mbc_pair.def"
gds = "build/eco1/mbc_pair/final/mbc_pair.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "mbc"
lef = "build/eco1/views/mbc.lef"
gds = "build/eco1/final/mbc.gds"
lib = { slow = "build/eco1/views/mbc_SS.lib", typical = "build/eco1/views/mbc_TT.lib", fast = "build/eco1/views/mbc_FF.lib" }

# METAL-ONLY CHANGE
# The pair is built again around the patched block's views, against the pair of release 1.2.
# The block's pins and outline are unchanged, so the pair's own cells and wires must be too.
# Its DEF comes out the same file as the base's, which this check refuses as a start (a
# 'tool:' row in signoff/pending); make eco1-pair_frozen compares the two layouts instead.
[frozen]
start = "build/mbc_pair/results/asap7/mbc_pair/base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "netlist"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "ECO 1 changes the block's metal alone, and the pair only places the block's copies"


# CASES AT THE SOURCE RULE'S BOUNDS, DIRECTED CASES AND FAULT CASES
# They count for coverage and the mutant draws. Sign-off's own bench keeps its twelve runs of
# record, and make live runs these as a check of their own.
[[extra_bench]]
top = "mbc_pair_tb"
files = ["build/eco1/source/tb/mbc_tb_source.sv",
         "build/eco1/source/tb/mbc_tb_halo_source.sv",
         "build/eco1/source/tb/mbc_tb_sink.sv",
         "build/eco1/source/tb/mbc_tb_halo_sink.sv",
         "build/eco1/source/tb/mbc_tb_ring.sv",
         "build/eco1/source/tb/mbc_pair_tb.sv"]
plusargs = ["+test=live_band +cases=build/eco1/source/tests/cases",
            "+test=live_band_east +cases=build/eco1/source/tests/cases",
            "+test=live_band_start +cases=build/eco1/source/tests/cases",
            "+test=live_frame_end +cases=build/eco1/source/tests/cases",
            "+test=live_edges +cases=build/eco1/source/tests/cases",
            "+test=live_late_first +cases=build/eco1/source/tests/cases",
            "+test=directed_west_merge +cases=build/eco1/source/tests/cases",
            "+test=directed_seam_merge +cases=build/eco1/source/tests/cases",
            "+test=fetch_order +cases=build/eco1/source/tests/cases",
            "+test=restart_chain +cases=build/eco1/source/tests/cases",
            "+test=restart_chain_part +cases=build/eco1/source/tests/cases",
            "+test=restart_chain_east_part +cases=build/eco1/source/tests/cases",
            "+test=fetch_order_reset +cases=build/eco1/source/tests/cases",
            "+test=fetch_order_reset_b +cases=build/eco1/source/tests/cases",
            "+test=edge_west_set +cases=build/eco1/source/tests/cases",
            "+test=edge_east_clear +cases=build/eco1/source/tests/cases",
            "+test=restart_band_west +cases=build/eco1/source/tests/cases",
            "+test=restart_band_east +cases=build/eco1/source/tests/cases",
            "+test=restart_band_west_held +cases=build/eco1/source/tests/cases",
            "+test=restart_band_east_held +cases=build/eco1/source/tests/cases",
            "+test=restart_seam +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_1 +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_2 +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_3 +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_4 +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_order_1 +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_order_2 +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_order_3 +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_stale +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_ahead +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_ahead_bands +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_band_pause_west +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_band_pause_east +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_band_pause_ready +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_order_mirrored_1 +cases=build/eco1/source/tests/cases",
            "+test=seam_clear_order_mirrored_2 +cases=build/eco1/source/tests/cases",
            "+test=outer_west_join_band_pause +cases=build/eco1/source/tests/cases",
            "+test=outer_east_join_band_pause +cases=build/eco1/source/tests/cases",
            "+test=outer_west_join_band_pause_ready +cases=build/eco1/source/tests/cases",
            "+test=reset_b_behind_west +cases=build/eco1/source/tests/cases",
            "+test=reset_b_behind_east +cases=build/eco1/source/tests/cases",
            "+test=reset_b_behind_west_row_3 +cases=build/eco1/source/tests/cases",
            "+test=reset_b_behind_east_row_3 +cases=build/eco1/source/tests/cases",
            "+test=seam_sof_offsets +cases=build/eco1/source/tests/cases"]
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
