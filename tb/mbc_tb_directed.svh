// Included into mbc_tb's module body.

// WEST HALO MERGE
// Each step holds both references before own row k and the west halo before
// the last beat of reference A's part of row k + 1. A and then B are let go
// with the halo's last beat of their part at an offset, which moves that beat
// across the cycle in which word 5 of row k is written. Groups 0 and 1 of the
// case read columns -4 to -1, so a word 5 built from the wrong part shows.
localparam int MERGE_FIRST_OFFSET = -6;
localparam int MERGE_LAST_OFFSET = 11;
localparam int MERGE_STEP_ROWS = 9;     // band rows 1 to 9 of each frame

// Vectors stall once they need the held row. Only then has the scheduler
// released every row it can, so the writer has room for row k.
task automatic wait_vectors_stalled();
  automatic int last = vec_index;
  automatic int still = 0;
  while (still < 200 && vec_index < vec_end) begin
    @(negedge clk);
    still = (vec_index == last) ? still + 1 : 0;
    last = vec_index;
  end
endtask

// A negative offset sends the halo beat first.
task automatic release_merge_part(input int offset, input int reference, input int reference_stop,
                                  input int halo_end);
  if (offset < 0) begin
    hw_in_end = halo_end;
    wait_cycles(-offset);
  end
  if (reference == 0)
    refa_stop = reference_stop;
  else
    refb_stop = reference_stop;
  if (offset >= 0) begin
    wait_cycles(offset);
    hw_in_end = halo_end;
  end
endtask

task automatic merge_step(input int row, input int offset);
  refa_stop = row * 160;
  refb_stop = row * 160;
  hw_in_end = (row + 1) * 32 + 15;
  while (refa_index < refa_stop || refb_index < refb_stop || hw_in_index < hw_in_end)
    @(negedge clk);
  wait_vectors_stalled();

  release_merge_part(offset, 0, (row + 1) * 160, (row + 1) * 32 + 31);
  wait_cycles(60);
  release_merge_part(offset, 1, (row + 1) * 160, (row + 2) * 32 + 15);
  wait_cycles(60);
endtask

task automatic run_west_merge();
  automatic int offset = MERGE_FIRST_OFFSET;
  load_case("west_merge");
  if (frames < 2 || bands != 1 || west_edge)
    fail("case west_merge needs two frames of one band and a west neighbour");
  plan(frames);
  check_latency = 1'b1;
  check_order = 1'b1;
  bring_up(0);

  for (int frame = 0; frame < 2 && offset <= MERGE_LAST_OFFSET; frame++)
    for (int step = 1; step <= MERGE_STEP_ROWS && offset <= MERGE_LAST_OFFSET; step++) begin
      merge_step(frame * rows + step, offset);
      offset++;
    end

  refa_stop = NEVER;
  refb_stop = NEVER;
  hw_in_end = frames * halo_frame;
  finish_run();
endtask

`ifdef MBC_R4
// WAITING FLAG AFTER AN UPDATE
// An update taken while the working enable is 0 is copied at once, so no
// configuration waits behind it. The vectors stay held until the status has
// been read, because the first vector sof would clear a waiting flag anyway.
task automatic run_config_waiting();
  automatic status_t status = '{default: 1'b0};
  load_case("workload");
  plan(frames);
  check_latency = 1'b1;
  check_order = 1'b1;
  vec_hold = 0;
  bring_up(0);
  u_ring.hold(12);
  read_ring("after the update that enables the block", case_config, status, case_config);
  vec_hold = NEVER;
  finish_run();
endtask

`endif
// DISPATCH
task automatic directed_test(input string name, output bit known);
  known = 1'b1;
  case (name)
    "directed_west_merge": run_west_merge();
`ifdef MBC_R4
    "directed_config_waiting": run_config_waiting();
`endif
    default:               known = 1'b0;
  endcase
endtask
