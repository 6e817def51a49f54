include = "signoff/mbc_1g2.limits.toml"
design = "designs/mbc_1g2.json"
patience = 3

# The grade's netlist and layout
[vars]
netlist = "build/1g2/mbc/synth/mbc.v"
layout = "build/1g2/mbc/final"

[files]
synth = "$netlist"
def = "$layout/mbc.def"
gds = "$layout/mbc.gds"

[[macro]]
name = "fakeram7_256x256"


# CASES AT THE SOURCE RULE'S BOUNDS, DIRECTED CASES AND FAULT CASES
# They count for coverage and the mutant draws. Sign-off's own bench keeps its twelve runs of
# record, and make live runs these as a check of their own.
[[extra_bench]]
top = "mbc_tb"
files = ["build/1g2/source/tb/mbc_tb_source.sv",
         "build/1g2/source/tb/mbc_tb_halo_source.sv",
         "build/1g2/source/tb/mbc_tb_sink.sv",
         "build/1g2/source/tb/mbc_tb_halo_sink.sv",
         "build/1g2/source/tb/mbc_tb_ring.sv",
         "build/1g2/source/tb/mbc_tb.sv"]
plusargs = ["+test=live_late_first +cases=build/1g2/source/tests/cases",
            "+test=live_band_inside +cases=build/1g2/source/tests/cases",
            "+test=live_band_start +cases=build/1g2/source/tests/cases",
            "+test=live_frame_start +cases=build/1g2/source/tests/cases",
            "+test=live_frame_end +cases=build/1g2/source/tests/cases",
            "+test=live_edge_west +cases=build/1g2/source/tests/cases",
            "+test=live_edge_east +cases=build/1g2/source/tests/cases",
            "+test=live_stop_lead_3 +cases=build/1g2/source/tests/cases",
            "+test=live_band_inside_2 +cases=build/1g2/source/tests/cases",
            "+test=live_band_start_2 +cases=build/1g2/source/tests/cases",
            "+test=live_frame_start_2 +cases=build/1g2/source/tests/cases",
            "+test=live_frame_end_2 +cases=build/1g2/source/tests/cases",
            "+test=live_edge_east_2 +cases=build/1g2/source/tests/cases",
            "+test=directed_west_merge +cases=build/1g2/source/tests/cases",
            "+test=restart_ref_a +cases=build/1g2/source/tests/cases",
            "+test=restart_ref_b +cases=build/1g2/source/tests/cases",
            "+test=restart_halo_east +cases=build/1g2/source/tests/cases",
            "+test=first_row_halo +cases=build/1g2/source/tests/cases",
            "+test=enable_off_halo +cases=build/1g2/source/tests/cases",
            "+test=reset_readies +cases=build/1g2/source/tests/cases",
            "+test=edge_west_clear_1 +cases=build/1g2/source/tests/cases",
            "+test=edge_west_clear_4 +cases=build/1g2/source/tests/cases",
            "+test=edge_east_clear_2 +cases=build/1g2/source/tests/cases",
            "+test=edge_east_clear_3 +cases=build/1g2/source/tests/cases",
            "+test=edge_west_set +cases=build/1g2/source/tests/cases",
            "+test=edge_east_set +cases=build/1g2/source/tests/cases",
            "+test=edge_west_set_ahead +cases=build/1g2/source/tests/cases",
            "+test=edge_west_set_held +cases=build/1g2/source/tests/cases",
            "+test=restart_band_west +cases=build/1g2/source/tests/cases",
            "+test=restart_band_east +cases=build/1g2/source/tests/cases",
            "+test=restart_band_west_late +cases=build/1g2/source/tests/cases",
            "+test=restart_band_east_late +cases=build/1g2/source/tests/cases",
            "+test=restart_band_west_held +cases=build/1g2/source/tests/cases",
            "+test=restart_band_east_held +cases=build/1g2/source/tests/cases",
            "+test=notice_newer_west +cases=build/1g2/source/tests/cases",
            "+test=notice_newer_east +cases=build/1g2/source/tests/cases",
            "+test=notice_older_west +cases=build/1g2/source/tests/cases",
            "+test=notice_older_east +cases=build/1g2/source/tests/cases",
            "+test=restart_band_west_reads +cases=build/1g2/source/tests/cases",
            "+test=restart_band_east_reads +cases=build/1g2/source/tests/cases",
            "+test=restart_band_west_late_reads +cases=build/1g2/source/tests/cases",
            "+test=restart_band_east_late_reads +cases=build/1g2/source/tests/cases",
            "+test=edge_west_join_next +cases=build/1g2/source/tests/cases",
            "+test=edge_east_join_next +cases=build/1g2/source/tests/cases",
            "+test=edge_west_join_early +cases=build/1g2/source/tests/cases",
            "+test=edge_east_join_early +cases=build/1g2/source/tests/cases",
            "+test=restart_band_west_b_behind +cases=build/1g2/source/tests/cases",
            "+test=edge_west_join_stale +cases=build/1g2/source/tests/cases",
            "+test=edge_east_join_stale +cases=build/1g2/source/tests/cases",
            "+test=edge_west_join_ahead +cases=build/1g2/source/tests/cases",
            "+test=edge_east_join_ahead +cases=build/1g2/source/tests/cases",
            "+test=edge_west_join_band_pause +cases=build/1g2/source/tests/cases",
            "+test=edge_east_join_band_pause +cases=build/1g2/source/tests/cases",
            "+test=edge_west_join_band_pause_late +cases=build/1g2/source/tests/cases",
            "+test=edge_east_join_band_pause_late +cases=build/1g2/source/tests/cases",
            "+test=edge_west_join_band_pause_ready +cases=build/1g2/source/tests/cases",
            "+test=edge_east_join_band_pause_ready +cases=build/1g2/source/tests/cases",
            "+test=edge_west_join_sof_offsets +cases=build/1g2/source/tests/cases",
            "+test=edge_east_join_sof_offsets +cases=build/1g2/source/tests/cases",
            "+test=reset_b_behind +cases=build/1g2/source/tests/cases",
            "+test=reset_b_behind_row_3 +cases=build/1g2/source/tests/cases"]
# MODES
[[mode]]
name = "func"
sdc = ["grade/1g2/mbc_1g2_func.sdc"]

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

# DROP-IN
# The grade must drop into release 1.3's place in the chip: the same ports, pins, pin order and
# outline as the routed block of ECO 1. Its cells, wires and layers are its own.
[frozen]
start = "build/mbc/results/asap7/mbc/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade must drop into release 1.3's place in the chip, with the same LEF abstract and pin-order file"

# HAND-OFF VIEWS
# The copies in grade/1g2/views/ go to chip integration with release 1.4, so each must equal the
# one that make writes from the grade's layout.
[[rebuilt]]
committed = "grade/1g2/views/mbc.lef"
built = "build/1g2/mbc/views/mbc.lef"

[[rebuilt]]
committed = "grade/1g2/views/mbc_*.lib"
built = "build/1g2/mbc/views/mbc_*.lib"

[[rebuilt]]
committed = "grade/1g2/views/mbc_pins.txt"
built = "build/1g2/mbc/views/mbc_pins.txt"
