include = "signoff/mbc.limits.toml"
design = "designs/mbc.json"
patience = 3

[files]
synth = "build/mbc/synth/mbc.v"
def = "build/mbc/final/mbc.def"
gds = "build/mbc/final/mbc.gds"

[[macro]]
name = "fakeram7_256x256"


# CASES AT THE SOURCE RULE'S BOUNDS, DIRECTED CASES AND FAULT CASES
# They count for coverage and the mutant draws. Sign-off's own bench keeps its twelve runs of
# record, and make live runs these as a check of their own.
[[extra_bench]]
top = "mbc_tb"
files = ["tb/mbc_tb_source.sv",
         "tb/mbc_tb_halo_source.sv",
         "tb/mbc_tb_sink.sv",
         "tb/mbc_tb_halo_sink.sv",
         "tb/mbc_tb_ring.sv",
         "tb/mbc_tb.sv"]
plusargs = ["+test=live_late_first",
            "+test=live_band_inside",
            "+test=live_band_start",
            "+test=live_frame_start",
            "+test=live_frame_end",
            "+test=live_edge_west",
            "+test=live_edge_east",
            "+test=live_stop_lead_3",
            "+test=live_stop_lead_2",
            "+test=directed_west_merge",
            "+test=restart_ref_a",
            "+test=restart_ref_b",
            "+test=restart_halo_east",
            "+test=first_row_halo",
            "+test=enable_off_halo",
            "+test=reset_readies",
            "+test=edge_west_clear_1",
            "+test=edge_west_clear_4",
            "+test=edge_east_clear_2",
            "+test=edge_east_clear_3",
            "+test=edge_west_set",
            "+test=edge_east_set",
            "+test=edge_west_set_ahead",
            "+test=edge_west_set_held",
            "+test=restart_band_west",
            "+test=restart_band_east",
            "+test=restart_band_west_late",
            "+test=restart_band_east_late",
            "+test=restart_band_west_held",
            "+test=restart_band_east_held",
            "+test=notice_newer_west",
            "+test=notice_newer_east",
            "+test=notice_older_west",
            "+test=notice_older_east",
            "+test=restart_band_west_reads",
            "+test=restart_band_east_reads",
            "+test=restart_band_west_late_reads",
            "+test=restart_band_east_late_reads",
            "+test=edge_west_join_next",
            "+test=edge_east_join_next",
            "+test=edge_west_join_early",
            "+test=edge_east_join_early",
            "+test=edge_west_join_stale",
            "+test=edge_east_join_stale",
            "+test=edge_west_join_ahead",
            "+test=edge_east_join_ahead",
            "+test=edge_west_join_band_pause",
            "+test=edge_east_join_band_pause",
            "+test=edge_west_join_band_pause_late",
            "+test=edge_east_join_band_pause_late",
            "+test=edge_west_join_band_pause_ready",
            "+test=edge_east_join_band_pause_ready",
            "+test=edge_west_join_sof_offsets",
            "+test=edge_east_join_sof_offsets",
            "+test=reset_b_behind",
            "+test=reset_b_behind_row_3"]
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
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_config.acknowledge", "u_config.want", "u_config.cfg_waiting", "u_writer.frame_locked",
        "status_sync_error", "status_restart_seen"]
reason = "request, acknowledge, refresh request and status bits each pass a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "the shadow stays stable while the request is up, and the pending copy loads only when the synchronized request is seen"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_halo_west.in_ready", "u_halo_east.in_ready"]
modes = ["func"]
reason = "the halo readies leave from registers that the reset pin clears as it falls, so that no halo beat is sent into a receiver in reset; their next value is 0 until the synchronizer releases the core, so the pin's release never changes them at a clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset.g_port.ready_stage"]
modes = ["func"]
reason = "the core reset is asserted at once and released through a two-stage synchronizer; a third stage after the second gates the north readies"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "the ring reset is asserted at once and released through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset assertion: the synchronizer's clear reaches the domain's synchronous resets at any time, and the pin stays low for at least two more clock edges, so every register takes its reset value cleanly at the next edge"

# HAND-OFF VIEWS
# The copies in views/ go to chip integration, so each must equal the one that make views
# writes from this build.
[[rebuilt]]
committed = "views/mbc.lef"
built = "build/mbc/views/mbc.lef"

[[rebuilt]]
committed = "views/mbc_*.lib"
built = "build/mbc/views/mbc_*.lib"

[[rebuilt]]
committed = "views/mbc_pins.txt"
built = "build/mbc/views/mbc_pins.txt"
