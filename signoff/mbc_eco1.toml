include = "signoff/mbc_eco1.limits.toml"
design = "designs/mbc_eco1.json"
patience = 3

# The patched layout and the patched RTL's netlist. make eco1-bench_on_base sets both to the
# base's final netlist and layout, on which the patched bench must fail.
[vars]
netlist = "build/eco1/synth/mbc.v"
layout = "build/eco1/final"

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
files = ["build/eco1/source/tb/mbc_tb_source.sv",
         "build/eco1/source/tb/mbc_tb_halo_source.sv",
         "build/eco1/source/tb/mbc_tb_sink.sv",
         "build/eco1/source/tb/mbc_tb_halo_sink.sv",
         "build/eco1/source/tb/mbc_tb_ring.sv",
         "build/eco1/source/tb/mbc_tb.sv"]
plusargs = ["+test=live_late_first +cases=build/eco1/source/tests/cases",
            "+test=live_band_inside +cases=build/eco1/source/tests/cases",
            "+test=live_band_start +cases=build/eco1/source/tests/cases",
            "+test=live_frame_start +cases=build/eco1/source/tests/cases",
            "+test=live_frame_end +cases=build/eco1/source/tests/cases",
            "+test=live_edge_west +cases=build/eco1/source/tests/cases",
            "+test=live_edge_east +cases=build/eco1/source/tests/cases",
            "+test=live_stop_lead_3 +cases=build/eco1/source/tests/cases",
            "+test=live_stop_lead_2 +cases=build/eco1/source/tests/cases",
            "+test=directed_west_merge +cases=build/eco1/source/tests/cases",
            "+test=restart_ref_a +cases=build/eco1/source/tests/cases",
            "+test=restart_ref_b +cases=build/eco1/source/tests/cases",
            "+test=restart_halo_east +cases=build/eco1/source/tests/cases",
            "+test=first_row_halo +cases=build/eco1/source/tests/cases",
            "+test=enable_off_halo +cases=build/eco1/source/tests/cases",
            "+test=reset_readies +cases=build/eco1/source/tests/cases",
            "+test=edge_west_clear_1 +cases=build/eco1/source/tests/cases",
            "+test=edge_west_clear_4 +cases=build/eco1/source/tests/cases",
            "+test=edge_east_clear_2 +cases=build/eco1/source/tests/cases",
            "+test=edge_east_clear_3 +cases=build/eco1/source/tests/cases",
            "+test=edge_west_set +cases=build/eco1/source/tests/cases",
            "+test=edge_east_set +cases=build/eco1/source/tests/cases",
            "+test=edge_west_set_ahead +cases=build/eco1/source/tests/cases",
            "+test=edge_west_set_held +cases=build/eco1/source/tests/cases",
            "+test=restart_band_west +cases=build/eco1/source/tests/cases",
            "+test=restart_band_east +cases=build/eco1/source/tests/cases",
            "+test=restart_band_west_late +cases=build/eco1/source/tests/cases",
            "+test=restart_band_east_late +cases=build/eco1/source/tests/cases",
            "+test=restart_band_west_held +cases=build/eco1/source/tests/cases",
            "+test=restart_band_east_held +cases=build/eco1/source/tests/cases",
            "+test=notice_newer_west +cases=build/eco1/source/tests/cases",
            "+test=notice_newer_east +cases=build/eco1/source/tests/cases",
            "+test=notice_older_west +cases=build/eco1/source/tests/cases",
            "+test=notice_older_east +cases=build/eco1/source/tests/cases",
            "+test=restart_band_west_reads +cases=build/eco1/source/tests/cases",
            "+test=restart_band_east_reads +cases=build/eco1/source/tests/cases",
            "+test=restart_band_west_late_reads +cases=build/eco1/source/tests/cases",
            "+test=restart_band_east_late_reads +cases=build/eco1/source/tests/cases",
            "+test=edge_west_join_next +cases=build/eco1/source/tests/cases",
            "+test=edge_east_join_next +cases=build/eco1/source/tests/cases",
            "+test=edge_west_join_early +cases=build/eco1/source/tests/cases",
            "+test=edge_east_join_early +cases=build/eco1/source/tests/cases",
            "+test=edge_west_join_stale +cases=build/eco1/source/tests/cases",
            "+test=edge_east_join_stale +cases=build/eco1/source/tests/cases",
            "+test=edge_west_join_ahead +cases=build/eco1/source/tests/cases",
            "+test=edge_east_join_ahead +cases=build/eco1/source/tests/cases",
            "+test=edge_west_join_band_pause +cases=build/eco1/source/tests/cases",
            "+test=edge_east_join_band_pause +cases=build/eco1/source/tests/cases",
            "+test=edge_west_join_band_pause_late +cases=build/eco1/source/tests/cases",
            "+test=edge_east_join_band_pause_late +cases=build/eco1/source/tests/cases",
            "+test=edge_west_join_band_pause_ready +cases=build/eco1/source/tests/cases",
            "+test=edge_east_join_band_pause_ready +cases=build/eco1/source/tests/cases",
            "+test=edge_west_join_sof_offsets +cases=build/eco1/source/tests/cases",
            "+test=edge_east_join_sof_offsets +cases=build/eco1/source/tests/cases",
            "+test=reset_b_behind +cases=build/eco1/source/tests/cases",
            "+test=reset_b_behind_row_3 +cases=build/eco1/source/tests/cases"]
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

# METAL-ONLY CHANGE
# The base's routed block is the start. Its cells and their places are the base masks. The
# layers listed here are held unchanged. The patch routes on M2 to M5, but the old net that
# gains the flag's pin (net3568) is joined on its M6 wire through one V5 via. The V1 vias to
# the spares' pins count as changes on M1 here, though the M1 of the GDS stays the same. The
# grid and the layers under M1 are held by the GDS comparison of make eco1-compare_layers.
[frozen]
start = "build/mbc/results/asap7/mbc/eco/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["M7", "V6"]
reason = "ECO 1 rewires spare cells of the base in metal alone"

# ECO TARGETS
# No cell is added, removed, resized or moved. The patch's nets are the eight new ones, the
# eight conf_hi nets and the flag's old D net, which gain a pin, and the tie nets of the five
# clusters whose spares are used.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22

# HAND-OFF VIEWS
# The copies in eco/eco1/views/ go to chip integration with release 1.3, so each must equal the
# one that make writes from the patched layout.
[[rebuilt]]
committed = "eco/eco1/views/mbc.lef"
built = "build/eco1/views/mbc.lef"

[[rebuilt]]
committed = "eco/eco1/views/mbc_*.lib"
built = "build/eco1/views/mbc_*.lib"

[[rebuilt]]
committed = "eco/eco1/views/mbc_pins.txt"
built = "build/eco1/views/mbc_pins.txt"
