// Included into mbc_pair_tb's module body.

// WEST HALO MERGE
// The block testbench's steps, on the west copy's outer link. Groups 0 and 1
// of both copies read columns -4 to -1, the east copy's through the seam.
localparam int MERGE_FIRST_OFFSET = -6;
localparam int MERGE_LAST_OFFSET = 11;
localparam int MERGE_STEP_ROWS = 9;     // band rows 1 to 9 of each repeat

function automatic int vector_index(input int copy);
  return (copy == 0) ? g_copy[0].vec_index : g_copy[1].vec_index;
endfunction

// Vectors stall once they need the held row. Only then has the scheduler
// released every row it can, so the writer has room for row k.
task automatic wait_vectors_stalled(input int copy);
  automatic int last = vector_index(copy);
  automatic int still = 0;
  while (still < 200 && vector_index(copy) < vec_end[copy]) begin
    @(negedge clk);
    still = (vector_index(copy) == last) ? still + 1 : 0;
    last = vector_index(copy);
  end
endtask

// A negative offset sends the halo beat first.
task automatic release_merge_part(input int offset, input int reference, input int reference_stop,
                                  input int halo_limit);
  if (offset < 0) begin
    halo_stop[0] = halo_limit;
    wait_cycles(-offset);
  end
  if (reference == 0)
    refa_stop[0] = reference_stop;
  else
    refb_stop[0] = reference_stop;
  if (offset >= 0) begin
    wait_cycles(offset);
    halo_stop[0] = halo_limit;
  end
endtask

task automatic merge_step(input int row, input int offset);
  refa_stop[0] = row * 160;
  refb_stop[0] = row * 160;
  halo_stop[0] = (row + 1) * 32 + 15;
  while (g_copy_index(0, 0) < refa_stop[0] || g_copy_index(0, 1) < refb_stop[0]
         || halo_in_index[0] < halo_stop[0])
    @(negedge clk);
  wait_vectors_stalled(0);

  release_merge_part(offset, 0, (row + 1) * 160, (row + 1) * 32 + 31);
  wait_cycles(60);
  release_merge_part(offset, 1, (row + 1) * 160, (row + 2) * 32 + 15);
  wait_cycles(60);
endtask

task automatic run_west_merge();
  automatic int offset = MERGE_FIRST_OFFSET;
  load_case("pair_merge");
  if (outer_edge[0] || case_frames != 1 || ref_frame != band_rows * 160)
    fail("case pair_merge needs one frame of one band and a west neighbour of the west copy");
  plan(0, 2);
  plan(1, 2);
  bring_up();

  for (int repeat_index = 0; repeat_index < 2 && offset <= MERGE_LAST_OFFSET; repeat_index++)
    for (int step = 1; step <= MERGE_STEP_ROWS && offset <= MERGE_LAST_OFFSET; step++) begin
      merge_step(repeat_index * band_rows + step, offset);
      offset++;
    end

  refa_stop[0] = NEVER;
  refb_stop[0] = NEVER;
  halo_stop[0] = NEVER;
  finish_run();
endtask

// SEAM MERGE
// The east copy's west halo part of a row ends with the west copy's last own
// beat of that row, which is held in place of a halo beat. Its path adds the
// west copy's queue, halo stage and both pin registers, so the offsets at
// which the west copy goes first reach further.
localparam int SEAM_FIRST_OFFSET = -10;
localparam int SEAM_LAST_OFFSET = 7;

// A negative offset lets the west copy go first.
task automatic release_seam_part(input int offset, input int reference, input int east_stop, input int west_stop);
  if (offset < 0) begin
    if (reference == 0)
      refa_stop[0] = west_stop;
    else
      refb_stop[0] = west_stop;
    wait_cycles(-offset);
  end
  if (reference == 0)
    refa_stop[1] = east_stop;
  else
    refb_stop[1] = east_stop;
  if (offset >= 0) begin
    wait_cycles(offset);
    if (reference == 0)
      refa_stop[0] = west_stop;
    else
      refb_stop[0] = west_stop;
  end
endtask

// The west copy's reference B cannot reach its held beat, because its part
// of the seam waits for A's, so only A's position is waited for.
task automatic seam_step(input int row, input int offset);
  refa_stop[0] = (row + 1) * 160 + 159;
  refb_stop[0] = (row + 1) * 160 + 159;
  refa_stop[1] = row * 160;
  refb_stop[1] = row * 160;
  while (g_copy_index(0, 0) < refa_stop[0] || g_copy_index(1, 0) < refa_stop[1]
         || g_copy_index(1, 1) < refb_stop[1])
    @(negedge clk);
  wait_vectors_stalled(1);

  release_seam_part(offset, 0, (row + 1) * 160, (row + 2) * 160 + 159);
  wait_cycles(60);
  release_seam_part(offset, 1, (row + 1) * 160, (row + 2) * 160 + 159);
  wait_cycles(60);
endtask

task automatic run_seam_merge();
  automatic int offset = SEAM_FIRST_OFFSET;
  load_case("pair_merge");
  if (case_frames != 1 || ref_frame != band_rows * 160)
    fail("case pair_merge needs one frame of one band");
  plan(0, 2);
  plan(1, 2);
  bring_up();

  for (int repeat_index = 0; repeat_index < 2 && offset <= SEAM_LAST_OFFSET; repeat_index++)
    for (int step = 1; step <= MERGE_STEP_ROWS && offset <= SEAM_LAST_OFFSET; step++) begin
      seam_step(repeat_index * band_rows + step, offset);
      offset++;
    end

  refa_stop = '{NEVER, NEVER};
  refb_stop = '{NEVER, NEVER};
  finish_run();
endtask

`ifdef MBC_R4
// FIRST ROW AFTER THE UPDATE
// Every reference waits until the readies have risen, and the east copy's
// wait on at the frame start, so nothing crosses the seam while the west copy
// writes its first row. Between the west fill and word 5 at the row start and
// the beats that feed the east link, each beat of the west copy's references
// must transfer in the cycle it is offered. The update enabled both copies
// while their working enable was 0, so neither may report a configuration
// waiting. The vectors stay held until the status has been read, because the
// first vector sof would clear that flag anyway.
localparam int STEADY_FIRST_BEAT = 16;
localparam int STEADY_LAST_BEAT = 144;

logic steady_check = 1'b0;
int   steady_refused [2] = '{0, 0};       // cycles with a beat on offer and ready low

always_ff @(posedge clk)
  if (steady_check) begin
    if (n_refa_valid[0] && !n_refa_ready[0] && refa_at[0] >= STEADY_FIRST_BEAT && refa_at[0] < STEADY_LAST_BEAT)
      steady_refused[0] <= steady_refused[0] + 1;
    if (n_refb_valid[0] && !n_refb_ready[0] && refb_at[0] >= STEADY_FIRST_BEAT && refb_at[0] < STEADY_LAST_BEAT)
      steady_refused[1] <= steady_refused[1] + 1;
  end

task automatic run_first_row();
  automatic status_t status = '{default: 1'b0};
  load_case("pair_default");
  if (!outer_edge[0])
    fail("case pair_default needs a west edge on the west copy");
  plan(0, 1);
  plan(1, 1);
  vec_hold = '{0, 0};
  refa_stop = '{0, 0};
  refb_stop = '{0, 0};
  bring_up();
  steady_check = 1'b1;
  refa_stop[0] = NEVER;
  refb_stop[0] = NEVER;

  while (refa_at[0] < STEADY_LAST_BEAT || refb_at[0] < STEADY_LAST_BEAT)
    @(negedge clk);
  steady_check = 1'b0;
  if (steady_refused[0] != 0 || steady_refused[1] != 0)
    fail($sformatf("the west copy's references waited %0d and %0d cycles in the middle of their first row",
                   steady_refused[0], steady_refused[1]));

  read_copies("after the update that enables both copies", status, status);
  refa_stop[1] = NEVER;
  refb_stop[1] = NEVER;
  vec_hold = '{NEVER, NEVER};
  finish_run();
endtask

`endif
// DISPATCH
task automatic directed_test(input string name, output bit known);
  known = 1'b1;
  case (name)
    "directed_west_merge": run_west_merge();
    "directed_seam_merge": run_seam_merge();
`ifdef MBC_R4
    "directed_first_row":  run_first_row();
`endif
    default:               known = 1'b0;
  endcase
endtask
