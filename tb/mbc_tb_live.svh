// Included into mbc_tb's module body.

// LEAD HOLDS
// A hold with lead L keeps reference A before the first beat of its row k
// until every present halo input has delivered all beats of rows k to
// k+L-1. Lead 0 is a plain delay that waits on nothing.
localparam int STOP_QUIET = 5000;

typedef struct {
  int row;
  int lead;
  int delay;                              // cycles of a lead 0 hold
} live_hold_t;

function automatic logic halo_delivered(input int row_count);
  return (west_edge || hw_in_index >= smallest(hw_in_end, row_count * 32))
         && (east_edge || he_in_index >= smallest(he_in_end, row_count * 32));
endfunction

task automatic live_setup(input string name, input int first_row);
  load_case(name);
  plan(frames);
  check_latency = 1'b1;
  check_rows = 1'b1;
  check_order = 1'b1;
  refb_gap_percent = 20;
  west_gap_percent = 20;
  east_gap_percent = 20;
  vec_gap_percent = 10;
  refa_stop = first_row * 160;
endtask

// The bench sends a frame's halo only after our reference sof of that frame.
// A hold on a frame's first row lets both neighbours run one frame ahead,
// as they do at the chip when they are served first.
task automatic live_hold(input live_hold_t hold, input int next_row);
  automatic logic frame_start = hold.row % (bands * rows) == 0;
  while (refa_index < hold.row * 160)
    @(negedge clk);
  if (frame_start) begin
    west_lead = 1;
    east_lead = 1;
  end

  if (hold.lead == 0)
    wait_cycles(hold.delay);
  else
    while (!halo_delivered(hold.row + hold.lead))
      @(negedge clk);

  if (refa_index != hold.row * 160)
    fail($sformatf("bench: reference A at beat %0d left its hold before row %0d", refa_index, hold.row));
  $display("hold at row %0d, lead %0d, released at cycle %0d: refb %0d, hw_in %0d, he_in %0d",
           hold.row, hold.lead, cycle, refb_index, hw_in_index, he_in_index);
  refa_stop = next_row * 160;
  if (frame_start) begin
    while (refa_sof_frame != hold.row / (bands * rows))
      @(negedge clk);
    wait_cycles(10);
    west_lead = 0;
    east_lead = 0;
  end
endtask

task automatic run_holds(input string name, input live_hold_t holds [$]);
  live_setup(name, holds[0].row);
  bring_up(0);
  foreach (holds[h])
    live_hold(holds[h], (h + 1 < holds.size()) ? holds[h + 1].row : NEVER / 160);
  refa_stop = NEVER;
  finish_run();
endtask

// EXPECTED STOPS
// The lead lies one row beyond the bound, so the block must stop with the
// lead short. The run ends cleanly once nothing has moved for STOP_QUIET
// cycles, the halo inputs included.
task automatic run_stop(input string name, input int row, input int lead);
  automatic int quiet = 0;
  automatic int west_seen = -1;
  automatic int east_seen = -1;
  live_setup(name, row);
  bring_up(0);
  while (refa_index < row * 160)
    @(negedge clk);
  if (row % (bands * rows) == 0) begin
    west_lead = 1;
    east_lead = 1;
  end

  while (quiet < STOP_QUIET) begin
    @(negedge clk);
    if (halo_delivered(row + lead))
      fail($sformatf("lead %0d at row %0d was delivered at cycle %0d, where the block should stop",
                     lead, row, cycle));
    quiet = (cycle - last_progress > 1 && hw_in_index == west_seen && he_in_index == east_seen) ? quiet + 1 : 0;
    west_seen = hw_in_index;
    east_seen = he_in_index;
  end
  $display("stopped as expected at cycle %0d: refa %0d, refb %0d, hw_in %0d, he_in %0d, out %0d",
           cycle, refa_index, refb_index, hw_in_index, he_in_index, out_index);
endtask

// TESTS
task automatic live_test(input string name, output bit known);
  known = 1'b1;
  case (name)
`ifdef MBC_R4
    // A band is 16 rows, so bands start at rows 16 and 32. The row release takes 10 rows at a
    // band start and 10 - i at band row i up to 8, which bounds the east lead of a west edge copy.
    // edge_west_bands gives that copy a band start at row 16 inside its frame.
    "live_late_first":    run_holds("workload", '{'{10, 0, 4000}, '{16, 0, 4000}, '{31, 0, 4000}});
    "live_band_inside":   run_holds("workload", '{'{7, 1, 0}, '{10, 1, 0}, '{24, 1, 0}});
    "live_band_inside_2": run_holds("workload", '{'{7, 2, 0}, '{10, 2, 0}, '{24, 2, 0}});
    "live_band_start":    run_holds("workload", '{'{16, 1, 0}});
    "live_band_start_2":  run_holds("workload", '{'{16, 2, 0}});
    "live_frame_start":   run_holds("frames3", '{'{16, 1, 0}, '{32, 1, 0}});
    "live_frame_start_2": run_holds("frames3", '{'{16, 2, 0}, '{32, 2, 0}});
    "live_frame_end":     run_holds("frames3", '{'{15, 1, 0}, '{31, 1, 0}, '{47, 1, 0}});
    "live_frame_end_2":   run_holds("frames3", '{'{14, 2, 0}, '{30, 2, 0}, '{46, 2, 0}});
    "live_edge_west":     run_holds("edge_west", '{'{1, 9, 0}, '{7, 3, 0}, '{10, 2, 0}, '{14, 2, 0}});
    "live_edge_east":     run_holds("edge_east", '{'{1, 1, 0}, '{8, 1, 0}, '{15, 1, 0}});
    "live_edge_east_2":   run_holds("edge_east", '{'{1, 2, 0}, '{8, 2, 0}, '{14, 2, 0}});
    "live_stop_lead_2":   run_stop("workload", 10, 2);
    "live_stop_lead_3":   run_stop("frames3", 32, 3);
    "live_stop_east_1":   run_stop("edge_west", 1, 10);
    "live_stop_east_7":   run_stop("edge_west", 7, 4);
    "live_stop_east_10":  run_stop("edge_west", 10, 3);
    "live_band_start_east": run_holds("edge_west_bands", '{'{16, 10, 0}});
    "live_band_start_east_11": run_holds("edge_west_bands", '{'{16, 11, 0}});
`else
    "live_late_first":    run_holds("workload", '{'{10, 0, 4000}, '{14, 0, 4000}, '{27, 0, 4000}});
    "live_band_inside":   run_holds("workload", '{'{5, 1, 0}, '{10, 1, 0}, '{20, 1, 0}});
    "live_band_inside_2": run_holds("workload", '{'{5, 2, 0}, '{10, 2, 0}, '{20, 2, 0}});
    "live_band_start":    run_holds("workload", '{'{14, 1, 0}});
    "live_band_start_2":  run_holds("workload", '{'{14, 2, 0}});
    "live_frame_start":   run_holds("frames3", '{'{14, 1, 0}, '{28, 1, 0}});
    "live_frame_start_2": run_holds("frames3", '{'{14, 2, 0}, '{28, 2, 0}});
    "live_frame_end":     run_holds("frames3", '{'{13, 1, 0}, '{27, 1, 0}, '{41, 1, 0}});
    "live_frame_end_2":   run_holds("frames3", '{'{12, 2, 0}, '{26, 2, 0}, '{40, 2, 0}});
    "live_edge_west":     run_holds("edge_west", '{'{1, 7, 0}, '{8, 2, 0}, '{12, 2, 0}});
    "live_edge_east":     run_holds("edge_east", '{'{1, 1, 0}, '{8, 1, 0}, '{13, 1, 0}});
    "live_edge_east_2":   run_holds("edge_east", '{'{1, 2, 0}, '{8, 2, 0}, '{12, 2, 0}});
    "live_stop_lead_2":   run_stop("workload", 10, 2);
    "live_stop_lead_3":   run_stop("frames3", 28, 3);
`endif
    default:              known = 1'b0;
  endcase
endtask
