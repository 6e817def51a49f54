include = "signoff/mbc_r4.limits.toml"
design = "designs/mbc_r4.json"
patience = 3

# The derivative's netlist and layout
[vars]
netlist = "build/r4/mbc_r4/synth/mbc_r4.v"
layout = "build/r4/mbc_r4/final"

[files]
synth = "$netlist"
def = "$layout/mbc_r4.def"
gds = "$layout/mbc_r4.gds"

[[macro]]
name = "fakeram7_256x256"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
# The block is the one instance u_mbc of the derivative's top.
[[crossing]]
scheme = "synchroniser"
from = ["u_mbc.u_ring.request", "u_mbc.u_config.acknowledge", "u_mbc.u_config.want", "u_mbc.u_config.cfg_waiting", "u_mbc.u_writer.frame_locked",
        "u_mbc.status_sync_error", "u_mbc.status_restart_seen"]
reason = "request, acknowledge, refresh request and status bits each pass a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_mbc.u_ring.shadow"]
reason = "the shadow stays stable while the request is up, and the pending copy loads only when the synchronized request is seen"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_mbc.u_halo_west.in_ready", "u_mbc.u_halo_east.in_ready"]
modes = ["func"]
reason = "the halo readies leave from registers that the reset pin clears as it falls, so that no halo beat is sent into a receiver in reset; their next value is 0 until the synchronizer releases the core, so the pin's release never changes them at a clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_mbc.u_core_reset.stage1", "u_mbc.u_core_reset.stage2", "u_mbc.u_core_reset.g_port.ready_stage"]
modes = ["func"]
reason = "the core reset is asserted at once and released through a two-stage synchronizer; a third stage after the second gates the north readies"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_mbc.u_ring_reset.stage1", "u_mbc.u_ring_reset.stage2"]
modes = ["func"]
reason = "the ring reset is asserted at once and released through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset assertion: the synchronizer's clear reaches the domain's synchronous resets at any time, and the pin stays low for at least two more clock edges, so every register takes its reset value cleanly at the next edge"

# HAND-OFF VIEWS
# The copies in derivative/r4/mbc_r4/ go to chip integration with release 1.6, so each must
# equal the one that make writes from the derivative's layout.
[[rebuilt]]
committed = "derivative/r4/mbc_r4/mbc_r4.lef"
built = "build/r4/mbc_r4/views/mbc_r4.lef"

[[rebuilt]]
committed = "derivative/r4/mbc_r4/mbc_r4_*.lib"
built = "build/r4/mbc_r4/views/mbc_r4_*.lib"

[[rebuilt]]
committed = "derivative/r4/mbc_r4/mbc_r4_pins.txt"
built = "build/r4/mbc_r4/views/mbc_r4_pins.txt"


# CASES AT THE SOURCE RULE'S BOUNDS, DIRECTED CASES AND FAULT CASES
# They count for coverage and the mutant draws at REACH 4. Sign-off's own bench keeps its twelve
# runs of record, and make r4-live runs these as a check of their own.
[[extra_bench]]
top = "mbc_tb"
files = ["build/r4/source/tb/mbc_tb_source.sv",
         "build/r4/source/tb/mbc_tb_halo_source.sv",
         "build/r4/source/tb/mbc_tb_sink.sv",
         "build/r4/source/tb/mbc_tb_halo_sink.sv",
         "build/r4/source/tb/mbc_tb_ring.sv",
         "build/r4/source/tb/mbc_tb.sv"]
plusargs = ["+test=live_late_first +cases=build/r4/source/tests/cases",
            "+test=live_band_inside +cases=build/r4/source/tests/cases",
            "+test=live_band_start +cases=build/r4/source/tests/cases",
            "+test=live_frame_start +cases=build/r4/source/tests/cases",
            "+test=live_frame_end +cases=build/r4/source/tests/cases",
            "+test=live_edge_west +cases=build/r4/source/tests/cases",
            "+test=live_edge_east +cases=build/r4/source/tests/cases",
            "+test=live_stop_lead_3 +cases=build/r4/source/tests/cases",
            "+test=live_stop_lead_2 +cases=build/r4/source/tests/cases",
            "+test=live_stop_east_1 +cases=build/r4/source/tests/cases",
            "+test=live_stop_east_7 +cases=build/r4/source/tests/cases",
            "+test=live_stop_east_10 +cases=build/r4/source/tests/cases",
            "+test=live_band_start_east +cases=build/r4/source/tests/cases",
            "+test=directed_west_merge +cases=build/r4/source/tests/cases",
            "+test=directed_config_waiting +cases=build/r4/source/tests/cases",
            "+test=restart_ref_a +cases=build/r4/source/tests/cases",
            "+test=restart_ref_b +cases=build/r4/source/tests/cases",
            "+test=restart_halo_east +cases=build/r4/source/tests/cases",
            "+test=first_row_halo +cases=build/r4/source/tests/cases",
            "+test=enable_off_halo +cases=build/r4/source/tests/cases",
            "+test=reset_readies +cases=build/r4/source/tests/cases",
            "+test=edge_west_clear_1 +cases=build/r4/source/tests/cases",
            "+test=edge_west_clear_4 +cases=build/r4/source/tests/cases",
            "+test=edge_east_clear_2 +cases=build/r4/source/tests/cases",
            "+test=edge_east_clear_3 +cases=build/r4/source/tests/cases",
            "+test=edge_west_set +cases=build/r4/source/tests/cases",
            "+test=edge_east_set +cases=build/r4/source/tests/cases",
            "+test=edge_west_set_ahead +cases=build/r4/source/tests/cases",
            "+test=edge_west_set_held +cases=build/r4/source/tests/cases",
            "+test=restart_band_west +cases=build/r4/source/tests/cases",
            "+test=restart_band_east +cases=build/r4/source/tests/cases",
            "+test=restart_band_west_late +cases=build/r4/source/tests/cases",
            "+test=restart_band_east_late +cases=build/r4/source/tests/cases",
            "+test=restart_band_west_held +cases=build/r4/source/tests/cases",
            "+test=restart_band_east_held +cases=build/r4/source/tests/cases",
            "+test=notice_newer_west +cases=build/r4/source/tests/cases",
            "+test=notice_newer_east +cases=build/r4/source/tests/cases",
            "+test=notice_older_west +cases=build/r4/source/tests/cases",
            "+test=notice_older_east +cases=build/r4/source/tests/cases",
            "+test=restart_band_west_reads +cases=build/r4/source/tests/cases",
            "+test=restart_band_east_reads +cases=build/r4/source/tests/cases",
            "+test=restart_band_west_late_reads +cases=build/r4/source/tests/cases",
            "+test=restart_band_east_late_reads +cases=build/r4/source/tests/cases",
            "+test=edge_west_join_next +cases=build/r4/source/tests/cases",
            "+test=edge_east_join_next +cases=build/r4/source/tests/cases",
            "+test=edge_west_join_early +cases=build/r4/source/tests/cases",
            "+test=edge_east_join_early +cases=build/r4/source/tests/cases",
            "+test=edge_west_join_stale +cases=build/r4/source/tests/cases",
            "+test=edge_east_join_stale +cases=build/r4/source/tests/cases",
            "+test=edge_west_join_ahead +cases=build/r4/source/tests/cases",
            "+test=edge_east_join_ahead +cases=build/r4/source/tests/cases",
            "+test=edge_west_join_band_pause +cases=build/r4/source/tests/cases",
            "+test=edge_east_join_band_pause +cases=build/r4/source/tests/cases",
            "+test=edge_west_join_band_pause_late +cases=build/r4/source/tests/cases",
            "+test=edge_east_join_band_pause_late +cases=build/r4/source/tests/cases",
            "+test=edge_west_join_band_pause_ready +cases=build/r4/source/tests/cases",
            "+test=edge_east_join_band_pause_ready +cases=build/r4/source/tests/cases",
            "+test=edge_west_join_sof_offsets +cases=build/r4/source/tests/cases",
            "+test=edge_east_join_sof_offsets +cases=build/r4/source/tests/cases",
            "+test=reset_b_behind +cases=build/r4/source/tests/cases",
            "+test=reset_b_behind_row_3 +cases=build/r4/source/tests/cases"]
defines = ["MBC_R4"]
