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
// STOPS
// Within the source rule the pair must go on, so a run names a stop once no
// stream of either copy has moved for STOP_CYCLES cycles.
localparam int STOP_CYCLES = 15000;
localparam int ORDER_WAIT = 10000;

function automatic string copy_report(input int copy);
  return $sformatf("copy %0d: refa %0d (row %0d beat %0d), refb %0d (row %0d beat %0d), vec %0d, out %0d of %0d, outer halo in %0d; readies refa %b refb %b vec %b",
                   copy, g_copy_index(copy, 0), g_copy_index(copy, 0) / 160, g_copy_index(copy, 0) % 160,
                   g_copy_index(copy, 1), g_copy_index(copy, 1) / 160, g_copy_index(copy, 1) % 160,
                   vector_index(copy), out_index[copy], out_end[copy], halo_in_index[copy], n_refa_ready[copy],
                   n_refb_ready[copy], n_vec_ready[copy]);
endfunction

function automatic string pair_report();
  return {copy_report(0), "; ", copy_report(1)};
endfunction

task automatic finish_or_stop();
  automatic int moved = cycle;
  automatic int seen = -1;
  for (int copy = 0; copy < 2; copy++)
    while (out_index[copy] < out_end[copy] || halo_in_index[copy] < halo_end[copy]
           || halo_out_index[copy] < halo_end[copy] || g_copy_index(copy, 0) < ref_end[copy]
           || g_copy_index(copy, 1) < ref_end[copy]) begin
      automatic int sum = out_index[0] + out_index[1] + halo_in_index[0] + halo_in_index[1] + halo_out_index[0]
                          + halo_out_index[1] + refa_at[0] + refa_at[1] + refb_at[0] + refb_at[1];
      if (sum != seen) begin
        seen = sum;
        moved = cycle;
      end
      if (cycle - moved > STOP_CYCLES)
        fail($sformatf("the pair stopped: nothing moved from cycle %0d to %0d; %s", moved, cycle, pair_report()));
      @(negedge clk);
    end
  finish_run();
endtask

// The ring is programmed while the core is held in reset, and both copies
// take the update as the reset ends.
task automatic bring_up_programmed();
  u_ring.hold(5);
  ring_rst_n = 1'b1;
  u_ring.hold(4);
  write_ring(copy_config[0], copy_config[1]);
  release_core();
  checking_x = 1'b1;
  expect_readies("the core reset after programming");
endtask

// a case's folder, the derivative's named with its suffix
function automatic string folder_of(input string name);
`ifdef MBC_R4
  return {cases_folder, "/", name, CASE_SUFFIX, "/"};
`else
  return {cases_folder, "/", name, "/"};
`endif
endfunction

// FETCH ORDER
// The fetch unit of the integration notes serves row k to every stripe, west
// to east, before row k+1 to any, and waits on a stripe whose ready is low.
// Stripes 0 and 3 are the outer neighbours, which stand for copies -1 and 2:
// such a stripe has taken row k once its halo source has sent all 32 beats
// of it. A neighbour that discards a frame has its source moved past it, so
// it takes that frame's rows at once. The mirror image, east to west, is
// allowed by the source rule as well.
localparam string STRIPE_NAMES [4] = '{"the west neighbour", "the west copy", "the east copy", "the east neighbour"};

int   order_row = 0;                      // running row being served
int   order_stripe = 0;
int   order_free_rows = 0;                // rows offered to every stripe at once before the order starts
int   order_hold_a = -1;                  // row at which the west copy's reference A waits, B alone served
logic order_mirrored = 1'b0;              // stripes served east to west

function automatic int stripe_taken(input int stripe);
  if (stripe == 0 || stripe == 3)
    return halo_in_index[stripe / 3];
  return g_copy_index(stripe - 1, 0) + g_copy_index(stripe - 1, 1);
endfunction

task automatic serve_row(input int stripe, input int row);
  automatic int moved = cycle;
  automatic int seen = stripe_taken(stripe);
  automatic int copy = (stripe == 0 || stripe == 1) ? 0 : 1;
  automatic int next = order_mirrored ? stripe - 1 : stripe + 1;
  order_stripe = stripe;
  if (stripe == 0 || stripe == 3) begin
    if (outer_edge[copy])
      return;
    halo_stop[copy] = (row + 1) * 32;
  end else begin
    refa_stop[copy] = (stripe == 1 && row == order_hold_a) ? row * 160 : (row + 1) * 160;
    refb_stop[copy] = (row + 1) * 160;
  end
  while ((stripe == 0 || stripe == 3) ? halo_in_index[copy] < (row + 1) * 32
         : g_copy_index(copy, 0) < (row + 1) * 160 || g_copy_index(copy, 1) < (row + 1) * 160) begin
    @(negedge clk);
    if (stripe_taken(stripe) != seen || !rst_n)
      moved = cycle;
    seen = stripe_taken(stripe);
    if (cycle - moved > ORDER_WAIT)
      fail($sformatf("%s did not take row %0d (frame %0d row %0d) under the fetch order: nothing came in from cycle %0d to %0d, and %s waits to be served; %s",
                     STRIPE_NAMES[stripe], row, frame_at(row, band_rows),
                     row - frame_start(frame_at(row, band_rows), band_rows), moved, cycle,
                     (next < 0 || next > 3) ? "the next row" : STRIPE_NAMES[next], pair_report()));
  end
endtask

// The free rows let the outer neighbours wait for our reference sof, as
// the bench's neighbours do elsewhere.
task automatic serve_rows(input int end_row);
  if (order_free_rows > 0) begin
    refa_stop = '{order_free_rows * 160, order_free_rows * 160};
    refb_stop = '{order_free_rows * 160, order_free_rows * 160};
    halo_stop = '{order_free_rows * 32, order_free_rows * 32};
    order_row = order_free_rows - 1;
    for (int step = 0; step < 4; step++)
      serve_row(order_mirrored ? 3 - step : step, order_free_rows - 1);
  end
  for (int row = order_free_rows; row < end_row; row++) begin
    order_row = row;
    for (int step = 0; step < 4; step++)
      serve_row(order_mirrored ? 3 - step : step, row);
  end
endtask

// Every reference and outer halo source waits for the fetch order.
task automatic order_setup(input int repeats);
  plan(0, repeats);
  plan(1, repeats);
  check_latency = 1'b1;
  refa_stop = '{0, 0};
  refb_stop = '{0, 0};
  halo_stop = '{0, 0};
endtask

// From power-up, with no wait at the pair's outer sides.
task automatic run_fetch_order();
  load_case("pair_default");
  if (!outer_edge[0] || !outer_edge[1])
    fail("case pair_default needs an edge on each outer side");
  order_setup(2);
  bring_up();
  fork
    serve_rows(ref_end[0] / 160);
  join_none
  finish_or_stop();
  disable fork;
endtask

// SHARED RESET INSIDE A FRAME'S FIRST ROW
// Frames are one band each and every stripe is served in the fetch order.
// The core reset comes once the west copy has taken the first beats of frame
// 1's first row, sof included, and before the east copy has any. The west
// neighbour has taken frame 1's sof as well and the east neighbour has not,
// so after the reset the west neighbour waits for frame 2 and the east
// neighbour runs frame 1. The fetch unit then goes on where it was. The west
// copy meets frame 1 in the east copy's halo but has missed its own sof, so
// it must give frame 1 up once a reference discards the first beat of a
// row, restart on frame 2 and take the east copy along with its notice.
// Frame 1 may be lost, every output from frame 2 on must be the case's, and
// neither copy may report sync_error. +free_rows=1 offers the first row to
// every stripe at once, which keeps a halo sof from coming before the first
// reference sof at power-up.
//
// With hold_a, the case has no outer neighbours, and reference A of the west
// copy waits before frame 1's first row while B takes its first beats, sof
// included. The west copy's west side is an edge, so B waits for A only over
// the row's last eight beats. After the reset A starts frame 1 from its sof,
// and B discards the first beat of the next row.
task automatic run_fetch_order_reset(input logic hold_a);
  automatic string   name = hold_a ? "pair_default" : "pair_extremes";
  automatic status_t restarted = '{restart_seen: 1'b1, frame_locked: 1'b1, default: 1'b0};
  automatic int      frame_rows;
  automatic int      start;
  load_case(name);
  if (outer_edge != (hold_a ? 2'b11 : 2'b00) || case_frames != 1 || ref_frame != band_rows * 160)
    fail($sformatf("case %s needs one frame of one band and %s", name,
                   hold_a ? "an edge on each outer side" : "a neighbour on each outer side"));
  frame_rows = ref_frame / 160;
  void'($value$plusargs("free_rows=%d", order_free_rows));
  order_setup(4);
  halo_ahead[0] = (order_free_rows > 0) ? 0 : 1;
  if (hold_a)
    order_hold_a = frame_rows;
  bring_up();
  fork
    serve_rows(ref_end[0] / 160);
    begin
      while (g_copy[0].refa_sof_cycle == NEVER)
        @(negedge clk);
      wait_cycles(10);
      halo_ahead[0] = 1;
    end
  join_none

  start = cycle;
  while (!(order_row == frame_rows && order_stripe == 1 && g_copy_index(0, 1) >= ref_frame + 2
           && (hold_a || g_copy_index(0, 0) >= ref_frame + 2))) begin
    @(negedge clk);
    if (cycle - start > 3 * STOP_CYCLES)
      fail($sformatf("the west copy was not served frame 1's first row; %s", pair_report()));
  end
  if (g_copy_index(1, 0) != ref_frame || g_copy_index(1, 1) != ref_frame || (hold_a && g_copy_index(0, 0) != ref_frame))
    fail($sformatf("bench: %s beats of frame 1 before the reset; %s",
                   hold_a ? "reference A of the west copy or the east copy has" : "the east copy has", pair_report()));
  assert_core();
  wait_cycles(8);
  $display("core reset at cycle %0d; %s", cycle, pair_report());

  // The west neighbour goes on with frame 2, the east neighbour with frame 1.
  halo_jump_index = '{2 * halo_frame, halo_frame};
  pulse_jumps(1'b1, 1'b0);
  out_jump_index = '{vec_frame, vec_frame};
  out_restart_index = '{2 * vec_frame, 2 * vec_frame};
  out_restart = 2'b11;
  halo_jump_index = '{halo_frame, halo_frame};
  halo_restart_index = '{2 * halo_frame, 2 * halo_frame};
  halo_restart = 2'b11;
  lock_start = '{2 * vec_frame, 2 * vec_frame};
  pulse_jumps(1'b0, 1'b1);
  order_hold_a = -1;
  if (hold_a)
    refa_stop[0] = (frame_rows + 1) * 160;
  release_core();
  finish_or_stop();
  disable fork;
  read_copies("after the copies fell into step", restarted, restarted);
endtask

// RESTART BESIDE A RUNNING COPY
// Both copies and the other outer neighbour start frame F after the shared
// reset. The outer neighbour of one copy runs F+1 from its first row, with
// its first beat 1,500 cycles after that copy's references start, so that
// copy restarts on F+1 once the seam link already runs F, and its notice
// takes the other copy along. Every copy must fall into step on the newest
// frame. Each output may leave F for F+1 once.
//
// With parted set, the other copy's outer neighbour stops one beat into its
// third row until the other copy's notice has left on its outer output, so
// that copy restarts in the middle of its outer halo stream's A part. The
// case's first output row reads that halo's top row at each outer side,
// which the new frame's first halo row fills.
localparam int LATE_NEIGHBOUR_CYCLES = 1500;

task automatic run_restart_chain(input int copy, input logic parted);
  automatic string name = parted ? "pair_corners" : "pair_extremes";
  automatic int    other = 1 - copy;
  automatic int    start;
  load_case(name);
  if (outer_edge != 2'b00 || case_frames != 1)
    fail($sformatf("case %s needs one frame and a neighbour on each outer side", name));
  plan(0, 3);
  plan(1, 3);
  check_latency = 1'b1;
  halo_ahead[copy] = 1;
  halo_stop[copy] = halo_frame;
  if (parted)
    halo_stop[other] = 2 * 32 + 1;
  halo_jump_index[copy] = halo_frame;
  pulse_jumps(1'b1, 1'b0);
  halo_jump_index = '{0, 0};
  out_restart = 2'b11;
  out_restart_index = '{vec_frame, vec_frame};
  halo_restart = 2'b11;
  halo_restart_index = '{halo_frame, halo_frame};
  lock_start = '{vec_frame, vec_frame};
  bring_up();

  while ((copy == 0) ? g_copy[0].refa_sof_cycle == NEVER : g_copy[1].refa_sof_cycle == NEVER)
    @(negedge clk);
  wait_cycles(LATE_NEIGHBOUR_CYCLES);
  if (parted && halo_in_index[other] != halo_stop[other])
    fail($sformatf("bench: the other outer neighbour is at beat %0d, not at its stop; %s", halo_in_index[other],
                   pair_report()));
  halo_stop[copy] = NEVER;
  $display("%s starts frame F+1 at cycle %0d; %s", STRIPE_NAMES[3 * copy], cycle, pair_report());

  // the other copy's outer neighbour goes on once that copy has restarted
  start = cycle;
  while (parted && !outer_noticed[other]) begin
    @(negedge clk);
    if (cycle - start > STOP_CYCLES)
      fail($sformatf("the other copy sent no notice on its outer halo output; %s", pair_report()));
  end
  if (parted) begin
    $display("the other copy's notice left at cycle %0d with its outer neighbour stopped at beat %0d", cycle,
             halo_in_index[other]);
    halo_stop[other] = NEVER;
  end
  finish_or_stop();
endtask

// RESTART ACROSS THE SEAM IN MID-ROW
// Frames are one band each. The west copy's reference A pauses before frame
// 1's first beat and its reference B before the last eight beats of frame
// 0's last row, so the seam carries A's part of that row and not B's, while
// the east copy begins frame 1. The west neighbour sends frame 0 up to the
// row before the last and then frame 1 from its first row, as a neighbour
// that restarted without a notice, so the west copy restarts on frame 1 in
// mid-band. The east copy already runs frame 1 and drops the west copy's
// notice. The west copy's references go on SEAM_PAUSE_CYCLES later, and its
// frame 1 reaches the east copy's seam stream in the middle of a row. The
// east copy must restart on it, find that it has missed its own sof of
// frame 1, and restart again on frame 2, whose notice takes the west copy
// along. Every output from frame 2 on must be the case's, and neither copy
// may report sync_error. The outer halo outputs carry part of frame 1 and
// are not compared. Once it has restarted, the east copy no longer gives a
// frame up for a missed sof, so its references wait out frame 1 and the
// restart onto frame 2 comes with their sof of frame 2. Its notice of frame
// 2 must not leave on its east halo output before that sof.
localparam int SEAM_PAUSE_CYCLES = 600;

logic [1:0] seam_notice_fid;
logic       seam_notice_check = 1'b0;

always_ff @(posedge clk)
  if (seam_notice_check && he_out_valid && he_out_sof && !he_out_sol && he_out_fid == seam_notice_fid
      && g_copy_index(1, 0) <= 2 * ref_frame && g_copy_index(1, 1) <= 2 * ref_frame)
    fail($sformatf("the east copy sent its notice of frame 2 at cycle %0d before its references sent that frame's sof; %s",
                   cycle, pair_report()));

task automatic run_restart_seam();
  automatic status_t restarted = '{restart_seen: 1'b1, frame_locked: 1'b1, default: 1'b0};
  automatic int      last_row;
  automatic int      start;
  automatic bit      seen = 0;
  load_case("pair_corners");
  if (outer_edge != 2'b00 || case_frames != 1 || ref_frame != band_rows * 160)
    fail("case pair_corners needs one frame of one band and a neighbour on each outer side");
  last_row = (band_rows - 1) * 160;
  plan(0, 4);
  plan(1, 4);
  check_latency = 1'b1;
  halo_ahead[0] = 1;
  lock_start = '{2 * vec_frame, 2 * vec_frame};
  out_restart = 2'b11;
  out_restart_index = lock_start;
  outer_unchecked = 2'b11;
  refa_stop[0] = ref_frame;
  refb_stop[0] = last_row + 152;
  halo_stop[0] = (band_rows - 1) * 32;
  seam_notice_fid = 2'(east_refa[0][163:162] + 2 * case_frames);
  seam_notice_check = 1'b1;
  bring_up();

  // the east copy begins frame 1 while the seam's B part of frame 0's last row is missing
  start = cycle;
  while (g_copy_index(0, 0) < ref_frame || g_copy_index(0, 1) < last_row + 152 || halo_in_index[0] < halo_stop[0]
         || g_copy_index(1, 0) < ref_frame + 8) begin
    @(negedge clk);
    if (cycle - start > STOP_CYCLES)
      fail($sformatf("the east copy did not begin frame 1 beside the held west copy; %s", pair_report()));
  end
  wait_cycles(200);
  halo_skip[0] = halo_frame - halo_stop[0];
  halo_stop[0] = NEVER;
  $display("the west neighbour sends frame 1 from band row %0d, cycle %0d; %s", band_rows - 1, cycle, pair_report());

  // the west copy's references pause on, and its notice must leave meanwhile
  for (int wait_cycle = 0; wait_cycle < SEAM_PAUSE_CYCLES; wait_cycle++) begin
    @(negedge clk);
    if (hw_out_valid && hw_out_sof && !hw_out_sol)
      seen = 1;
  end
  if (!seen)
    fail($sformatf("the west copy sent no notice within %0d cycles of the west neighbour's frame 1; %s",
                   SEAM_PAUSE_CYCLES, pair_report()));
  refa_stop[0] = NEVER;
  refb_stop[0] = NEVER;

  // the outer halo outputs are not counted once the neighbours have sent everything
  start = cycle;
  while (halo_in_index[0] < halo_end[0] || halo_in_index[1] < halo_end[1]) begin
    @(negedge clk);
    if (cycle - start > 20 * STOP_CYCLES)
      fail($sformatf("the outer neighbours did not send all their halo; %s", pair_report()));
  end
  halo_end = '{0, 0};
  finish_or_stop();
  read_copies("after the restart across the seam", restarted, restarted);
endtask

// EDGE FLAG SET
// The west copy runs with a west neighbour whose halo carries exactly the
// edge fill of its rows, so every output is the case's whichever rows take
// the fill. That neighbour delivers frame 1's first 2R+1 rows, then the A
// part and five B beats of the next row, and stops, as a neighbour does
// whose own edge flag is set at its sof. The update that sets the west
// copy's flag applies at its frame 1 vector sof, while reference B's part of
// word 5 waits for the rest of that B part, so the fill must complete the
// row. The outer halo output is compared up to the switch.
task automatic fill_neighbour(input int copy);
  for (int i = 0; i < halo_frame; i++) begin
    automatic int           row = i / 32;
    automatic int           reference = (i % 32) / 16;
    automatic int           part_beat = i % 16;
    automatic int           first = row * 160 + (copy == 0 ? 0 : 152);
    automatic logic [163:0] edge_beat;
    automatic logic [159:0] own_beat;
    automatic logic [39:0]  pair;
    automatic logic [4:0]   flags;
    if (copy == 0) begin
      edge_beat = reference ? west_refb[row * 160] : west_refa[row * 160];
      own_beat = reference ? west_refb[first + part_beat / 2][159:0] : west_refa[first + part_beat / 2][159:0];
      pair = {edge_beat[39:30], edge_beat[9:0], edge_beat[19:0]};
      flags = {west_refa[row * 160][163:162], i % 32 == 0, i == 0, 1'(reference)};
      west_halo_in[i] = {flags, pair, pair};
      west_halo_out[i] = {flags, own_beat[80 * (part_beat % 2) +: 80]};
    end else begin
      edge_beat = reference ? east_refb[row * 160 + 159] : east_refa[row * 160 + 159];
      own_beat = reference ? east_refb[first + part_beat / 2][159:0] : east_refa[first + part_beat / 2][159:0];
      pair = {edge_beat[159:140], edge_beat[139:130], edge_beat[149:140]};
      flags = {east_refa[row * 160][163:162], i % 32 == 0, i == 0, 1'(reference)};
      east_halo_in[i] = {flags, pair, pair};
      east_halo_out[i] = {flags, own_beat[80 * (part_beat % 2) +: 80]};
    end
  end
  halo_count[copy] = halo_frame;
endtask

task automatic run_edge_west_set();
  automatic logic [98:0] set;
  automatic int          start;
  load_case("pair_default");
  if (!outer_edge[0] || case_frames != 1 || ref_frame != band_rows * 160)
    fail("case pair_default needs one frame of one band and a west edge on the west copy");
  fill_neighbour(0);
  set = copy_config[0];
  copy_config[0][1] = 1'b0;
  outer_edge[0] = 1'b0;
  plan(0, 3);
  plan(1, 3);
  halo_stop[0] = (2 * band_rows - 7) * 32 + 21;    // B beat 5 of frame 1, row 2R+1
  bring_up();

  wait_for_outputs(400, 400);
  vec_hold = '{vec_frame, vec_frame};
  write_ring(set, copy_config[1]);
  vec_hold = '{NEVER, NEVER};

  start = cycle;
  while (vector_index(0) <= vec_frame) begin
    @(negedge clk);
    if (cycle - start > STOP_CYCLES)
      fail($sformatf("the west copy's vector sof of frame 1 did not transfer; %s", pair_report()));
  end
  outer_unchecked[0] = 1'b1;
  halo_end[0] = 0;
  wait_cycles(4);
  outer_edge[0] = 1'b1;
  $display("edge_west of the west copy set at its vector sof of frame 1, cycle %0d; %s", cycle, pair_report());
  finish_or_stop();
endtask

// EDGE FLAG CLEARED
// One copy starts with its outer side an edge and a neighbour there whose
// halo carries exactly the edge fill, so every output stays the case's. The
// update that clears the flag applies at that copy's frame 1 vector sof. The
// side keeps its fill through frame 1, and the neighbour sends from frame
// 2's first row. The copy's outer halo output must stay idle up to frame 2
// and carry that frame from its first row, sof on A's first beat, and
// neither copy may restart.
task automatic run_edge_clear(input int copy);
  automatic logic [98:0] cleared;
  automatic status_t     locked = '{frame_locked: 1'b1, default: 1'b0};
  automatic string       side = (copy == 0) ? "west" : "east";
  automatic int          moved;
  automatic int          seen = -1;
  load_case("pair_default");
  if (!outer_edge[copy] || case_frames != 1 || ref_frame != band_rows * 160)
    fail($sformatf("case pair_default needs one frame of one band and an edge on the %s copy's %s side", side, side));
  fill_neighbour(copy);
  plan(0, 3);
  plan(1, 3);
  check_latency = 1'b1;
  halo_jump_index[copy] = 2 * halo_frame;
  pulse_jumps(1'b1, 1'b1);
  halo_jump_index = '{0, 0};
  bring_up();

  wait_for_outputs(400, 400);
  vec_hold = '{vec_frame, vec_frame};
  cleared = copy_config[copy];
  cleared[1 + copy] = 1'b0;
  if (copy == 0)
    write_ring(cleared, copy_config[1]);
  else
    write_ring(copy_config[0], cleared);
  vec_hold = '{NEVER, NEVER};

  moved = cycle;
  while (vector_index(copy) <= vec_frame) begin
    @(negedge clk);
    if (vector_index(copy) != seen)
      moved = cycle;
    seen = vector_index(copy);
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("the %s copy's vectors stopped before its sof of frame 1; %s", side, pair_report()));
  end
  copy_config[copy] = cleared;
  outer_edge[copy] = 1'b0;
  $display("edge_%s of the %s copy cleared at its vector sof of frame 1, cycle %0d; %s", side, side, cycle,
           pair_report());
  finish_or_stop();
  read_copies($sformatf("after the %s copy joined at frame 2", side), locked, locked);
endtask

// OUTER SIDE JOINED AFTER A PAUSE AT A BAND END
// As EDGE FLAG CLEARED, with the case's second and third repeats joined into
// frame 1 of two bands, so the side keeps its fill through both and joins at
// frame 2's first row. The neighbour runs ahead: it sends frame 2 from its
// first row as soon as the flag has cleared, and that row waits at the head
// of the copy's halo FIFO. The copy's reference A then waits at the start of
// frame 1's second band, with its vectors held there or offered only while
// n_vec_ready is high, until BAND_PAUSE_CYCLES after band 1's last vector.
// The scheduler has released band 2 and neither A nor the vectors offer a
// beat there, yet the side must not join until A has taken frame 1's last
// beat, whose fid names frame 2. No frame may be lost and neither copy may
// restart.
localparam int BAND_PAUSE_CYCLES = 3000;

task automatic run_outer_join_pause(input int copy, input logic on_ready);
  automatic logic [98:0] cleared;
  automatic status_t     locked = '{frame_locked: 1'b1, default: 1'b0};
  automatic string       side = (copy == 0) ? "west" : "east";
  automatic int          pause_vector;
  automatic int          moved;
  automatic int          seen = -1;
  load_case("pair_default");
  if (!outer_edge[copy] || case_frames != 1 || ref_frame != band_rows * 160)
    fail($sformatf("case pair_default needs one frame of one band and an edge on the %s copy's %s side", side, side));
  fill_neighbour(copy);
  joined_repeat = 2;
  pause_vector = 2 * vec_frame;
  plan(0, 4);
  plan(1, 4);
  check_latency = 1'b1;
  halo_ahead[copy] = 2;
  halo_jump_index[copy] = 3 * halo_frame;
  pulse_jumps(1'b1, 1'b1);
  halo_jump_index = '{0, 0};
  refa_stop[copy] = 2 * ref_frame;
  vec_on_ready[copy] = on_ready;
  bring_up();

  wait_for_outputs(400, 400);
  vec_hold = '{vec_frame, vec_frame};
  cleared = copy_config[copy];
  cleared[1 + copy] = 1'b0;
  if (copy == 0)
    write_ring(cleared, copy_config[1]);
  else
    write_ring(copy_config[0], cleared);
  vec_hold = '{NEVER, NEVER};
  if (!on_ready)
    vec_hold[copy] = pause_vector;

  moved = cycle;
  while (vector_index(copy) <= vec_frame) begin
    @(negedge clk);
    if (vector_index(copy) != seen)
      moved = cycle;
    seen = vector_index(copy);
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("the %s copy's vectors stopped before its sof of frame 1; %s", side, pair_report()));
  end
  copy_config[copy] = cleared;
  outer_edge[copy] = 1'b0;
  $display("edge_%s of the %s copy cleared at its vector sof of frame 1, cycle %0d; %s", side, side, cycle,
           pair_report());

  // band 1 done, band 2 released, frame 2's first halo row at the head
  moved = cycle;
  seen = -1;
  while (vector_index(copy) < pause_vector || g_copy_index(copy, 0) < refa_stop[copy]
         || halo_in_index[copy] <= 3 * halo_frame) begin
    @(negedge clk);
    if (vector_index(copy) + g_copy_index(copy, 0) + halo_in_index[copy] != seen)
      moved = cycle;
    seen = vector_index(copy) + g_copy_index(copy, 0) + halo_in_index[copy];
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("the %s copy did not reach the end of frame 1's first band with the neighbour's frame 2 sent; %s",
                     side, pair_report()));
  end
  wait_cycles(BAND_PAUSE_CYCLES);
  if (vector_index(copy) != pause_vector || n_refa_valid[copy] || n_vec_valid[copy])
    fail($sformatf("bench: the %s copy is not paused at vector %0d with no beat of reference A or the vectors offered; %s",
                   side, pause_vector, pair_report()));
  $display("the %s copy's reference A waited at frame 1's second band with frame 2's halo from beat %0d in, cycle %0d; %s",
           side, halo_in_index[copy], cycle, pair_report());
  refa_stop[copy] = NEVER;
  vec_hold = '{NEVER, NEVER};
  finish_or_stop();
  read_copies($sformatf("after the %s copy joined at frame 2", side), locked, locked);
endtask

// NEXT FRAME AT A BAND START
// The block bench's case on the pair. The outer neighbour of one copy sends
// frame 0's first band and then frame 1 from its first row, while every
// other source goes on through frame 0 into frames 1 and 2. That copy must
// restart on frame 1, and its notice takes the other copy along. What is
// left of frame 0 may be lost, every output from then on must be the
// case's, and neither copy may report sync_error.
//
// With held set, that copy's reference A holds the first beat of the second
// band until the neighbour has delivered all of frame 1's first row, a lead
// of one row. The halo then runs frame 1 before A begins the row
// without its sof, and the copy must restart onto frame 1 at that row and
// keep the halo's rows. The other copy's outer neighbour stops one beat into
// the same row until the other copy's notice has left on its outer output,
// so that copy restarts with its outer halo stream in the middle of a part.
task automatic run_restart_band(input int copy, input logic held);
  automatic status_t restarted = '{restart_seen: 1'b1, frame_locked: 1'b1, default: 1'b0};
  automatic string   what = (copy == 0) ? "the west neighbour" : "the east neighbour";
  automatic int      other = 1 - copy;
  automatic int      band_end;
  automatic int      next_frame;
  automatic int      next_vector;
  automatic int      held_beat;
  automatic int      moved;
  automatic int      seen = -1;
  load_case("pair_band_frames");
  if (outer_edge != 2'b00 || case_frames != 3 || frame_first_band[1] != 3 || frame_first_band[2] != 5)
    fail("case pair_band_frames needs frames of three, two and one bands and a neighbour on each outer side");
  band_end = band_rows * 32;
  next_frame = frame_start(1, band_rows * 32);
  next_vector = frame_start(1, 2560);
  plan(0, 1);
  plan(1, 1);
  check_latency = 1'b1;
  // Each pattern takes a variable, since a call in an element's place gave the second element 0
  // in the sign-off simulator.
  lock_start = '{next_vector, next_vector};
  out_restart = 2'b11;
  out_restart_index = lock_start;
  halo_restart = 2'b11;
  halo_restart_index = '{next_frame, next_frame};
  halo_stop[copy] = band_end;
  held_beat = band_rows * 160;
  if (held) begin
    refa_stop[copy] = held_beat;
    halo_stop[other] = band_end + 1;
  end
  bring_up_programmed();

  // the neighbour's first band, then its next frame
  moved = cycle;
  while (halo_in_index[copy] < band_end) begin
    @(negedge clk);
    if (halo_in_index[0] + halo_in_index[1] != seen)
      moved = cycle;
    seen = halo_in_index[0] + halo_in_index[1];
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("%s stopped before the end of frame 0's first band; %s", what, pair_report()));
  end
  halo_skip[copy] = next_frame - band_end;
  halo_stop[copy] = NEVER;
  $display("%s sends frame 1 from its first row after frame 0's first band, cycle %0d; %s", what, cycle,
           pair_report());

  // reference A waits at the second band for the neighbour's frame 1 row
  moved = cycle;
  seen = -1;
  while (held && (halo_in_index[copy] < next_frame + 32 || g_copy_index(copy, 0) < held_beat
                  || halo_in_index[other] <= band_end)) begin
    @(negedge clk);
    if (g_copy_index(copy, 0) + halo_in_index[0] + halo_in_index[1] != seen)
      moved = cycle;
    seen = g_copy_index(copy, 0) + halo_in_index[0] + halo_in_index[1];
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("%s stopped before halo beat %0d, or reference A before beat %0d; %s", what, next_frame + 32,
                     held_beat, pair_report()));
  end
  if (held) begin
    if (g_copy_index(copy, 0) != held_beat)
      fail($sformatf("bench: reference A passed its held beat %0d; %s", held_beat, pair_report()));
    $display("reference A let go at beat %0d (row %0d) with %s at halo beat %0d, frame 1's first row from beat %0d in, cycle %0d; %s",
             g_copy_index(copy, 0), g_copy_index(copy, 0) / 160, what, halo_in_index[copy], next_frame, cycle,
             pair_report());
    refa_stop[copy] = NEVER;

    // the other copy's outer neighbour goes on once that copy has restarted
    moved = cycle;
    while (!outer_noticed[other]) begin
      @(negedge clk);
      if (cycle - moved > STOP_CYCLES)
        fail($sformatf("the other copy sent no notice on its outer halo output; %s", pair_report()));
    end
    $display("the other copy's notice left at cycle %0d with its outer neighbour stopped at beat %0d", cycle,
             halo_in_index[other]);
    halo_stop[other] = NEVER;
  end

  finish_or_stop();
  read_copies($sformatf("after %s's next frame at a band start", what), restarted, restarted);
endtask

// SEAM FIFO WITH A STALE SOF
// The east copy's first four reference A beats of frame k+1, with the seam
// joined, then a shared core reset that programs the seam edges of
// copy_config and sends every source from the start again.
localparam int STALE_BEATS = 4;

task automatic stale_seam_head(input int clear_frame, input logic [98:0] joined [2]);
  automatic logic [98:0] edges [2] = copy_config;
  automatic int          start;
  if ((clear_frame + 1) % case_frames != 0)
    fail($sformatf("bench: frame %0d does not start a repeat of the case", clear_frame + 1));
  lead[1] = (clear_frame + 1) / case_frames;
  refa_stop = '{0, STALE_BEATS};
  refb_stop = '{0, 0};
  halo_stop = '{0, 0};
  vec_hold = '{0, 0};
  copy_config = joined;
  bring_up();
  start = cycle;
  while (g_copy_index(1, 0) < STALE_BEATS) begin
    @(negedge clk);
    if (cycle - start > STOP_CYCLES)
      fail($sformatf("bench: the east copy took %0d of its first %0d reference A beats; %s", g_copy_index(1, 0),
                     STALE_BEATS, pair_report()));
  end
  wait_cycles(100);

  assert_core();
  copy_config = edges;
  write_ring(copy_config[0], copy_config[1]);
  lead[1] = 0;
  refa_skip[1] = -STALE_BEATS;
  refa_stop = '{NEVER, NEVER};
  refb_stop = '{NEVER, NEVER};
  halo_stop = '{NEVER, NEVER};
  vec_hold = '{NEVER, NEVER};
  pulse_jumps(1'b1, 1'b1);
  release_core();
  expect_readies("the core reset that programs the seam edges");
  $display("the east copy sent the first %0d reference A beats of frame %0d over the joined seam before the core reset; %s",
           STALE_BEATS, clear_frame + 1, pair_report());
endtask

// SEAM EDGES CLEARED
// Both copies start with the seam as an edge on each side, the west copy's
// east side and the east copy's west side, and with their outer neighbours
// present. The case's frames have one band and two, and the run repeats
// them. One update during frame k-1 clears both flags, and each copy
// applies it at its vector sof of frame k. Each side keeps its fill through
// frame k and joins the seam at frame k+1's first row, so every output up to
// frame k is the case's with the seam filled and every later one the case's
// across the seam. No frame may be lost, and neither copy may restart.
//
// With ordered set, every stripe is served in the fetch order from the
// first row on. The west copy then takes frame k+1's first row before the
// east copy is offered it, so the east copy's west side holds the west
// copy's first row of frame k+1 while the east copy's reference A waits at
// the end of frame k. The side must place that row at A's next one.
// halo_ahead is 1 on both sides, so that only the fetch order holds the
// outer neighbours. With 0, the west neighbour waits for the west copy's
// reference sof of each repeat of the case, which the order serves only
// after that neighbour's first row of the repeat, so it stops at power-up.
// The east neighbour is served after the east copy and would go on either
// way. No row is offered to all stripes at once, because the chip's order
// also brings the west halo's sof ahead of the first reference sof. With
// order_mirrored the stripes are served east to west, and the west copy's
// east side holds the east copy's first row instead.
//
// With ahead_copy set, the other copy's reference A waits four rows before
// the end of frame k until ahead_copy has begun frame k+1 on both
// references, so that ahead_copy's first row of frame k+1 comes over the
// seam while the other copy is still rows before the end of frame k. The
// sources wait on nothing else, as the source rule allows. Those halo beats
// must wait on the link until the other copy's reference A starts frame k+1.
//
// With band_pause, frame k has two bands, and the other copy's reference A
// waits instead at the start of frame k's second band, with its vectors held
// there, until ahead_copy has run that band and begun frame k+1 and
// BAND_PAUSE_CYCLES more have passed. The scheduler has released the band
// and neither A nor the vectors offer a beat, yet the frame goes on, so the
// side must keep the neighbour's first row at its head through the second
// band. With on_ready the vectors are not held but offered only while
// n_vec_ready is high, which stays low while the band's rows are missing.
//
// With stale set, the copies first come up with the seam joined while every
// source but the east copy's reference A waits, and that reference sends the
// first four beats of frame k+1. The east copy passes their eight halo beats
// to the west copy, whose receive FIFO keeps them after the shared core
// reset that follows, with frame k+1's sof at the head of the empty FIFO.
// The run then starts from the ring programmed with the seam edges during
// the reset, and the west copy must join at frame k+1 on the east copy's
// own beats.
task automatic run_seam_clear(input int clear_frame, input logic ordered = 1'b0, input int ahead_copy = -1,
                            input logic stale = 1'b0, input logic band_pause = 1'b0, input logic on_ready = 1'b0);
  automatic logic [98:0] joined [2];
  automatic status_t     locked = '{frame_locked: 1'b1, default: 1'b0};
  automatic string       order_note = ordered ? " under the fetch order" : "";
  automatic int          clear_vector;
  automatic int          seam_vector;
  automatic int          repeats;
  automatic int          moved;
  automatic int          seen = -1;
  automatic int          next_frame_beat;
  automatic int          pause_vector = NEVER;
  load_case("pair_seam_join");
  if (outer_edge != 2'b00 || case_frames != 2)
    fail("case pair_seam_join needs two frames and a neighbour on each outer side");
  $readmemh({folder_of("pair_seam_join"), "out_fill_0.hex"}, west_out_fill);
  $readmemh({folder_of("pair_seam_join"), "out_fill_1.hex"}, east_out_fill);
  clear_vector = frame_start(clear_frame, 2560);
  repeats = (clear_frame + 1) / case_frames + 1;
  joined = copy_config;
  copy_config[0][2] = 1'b1;
  copy_config[1][1] = 1'b1;
  seam_filled_frames = clear_frame + 1;
  seam_vector = frame_start(clear_frame + 1, 2560);
  seam_from = '{seam_vector, seam_vector};
  next_frame_beat = frame_start(clear_frame + 1, band_rows * 160);
  if (ordered) begin
    order_setup(repeats);
    halo_ahead = '{1, 1};
  end else begin
    plan(0, repeats);
    plan(1, repeats);
    check_latency = 1'b1;
  end
  if (band_pause) begin
    if (ahead_copy < 0 || seam_vector - clear_vector < 2 * 2560)
      fail($sformatf("bench: a pause at frame %0d's inner band end needs a copy ahead and two bands", clear_frame));
    pause_vector = clear_vector + 2560;
    refa_stop[1 - ahead_copy] = frame_start(clear_frame, band_rows * 160) + band_rows * 160;
    vec_on_ready[1 - ahead_copy] = on_ready;
  end else if (ahead_copy >= 0) begin
    refa_stop[1 - ahead_copy] = next_frame_beat - 4 * 160;
  end
  if (stale)
    stale_seam_head(clear_frame, joined);
  else
    bring_up();
  if (ordered)
    fork
      serve_rows(ref_end[0] / 160);
    join_none

  wait_for_outputs(frame_start(clear_frame - 1, 2560) + 400, frame_start(clear_frame - 1, 2560) + 400);
  vec_hold = '{clear_vector, clear_vector};
  write_ring(joined[0], joined[1]);
  vec_hold = '{NEVER, NEVER};
  if (band_pause && !on_ready)
    vec_hold[1 - ahead_copy] = pause_vector;

  moved = cycle;
  while (vector_index(0) <= clear_vector || vector_index(1) <= clear_vector) begin
    @(negedge clk);
    if (vector_index(0) + vector_index(1) != seen)
      moved = cycle;
    seen = vector_index(0) + vector_index(1);
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("the vectors stopped before the sof of frame %0d; %s", clear_frame, pair_report()));
  end
  copy_config = joined;
  $display("the seam edges cleared at the vector sof of frame %0d%s, cycle %0d; %0d frames run; %s", clear_frame,
           order_note, cycle, repeats * case_frames, pair_report());

  // the copy ahead begins frame k+1 while the other waits in frame k
  if (ahead_copy >= 0) begin
    moved = cycle;
    while (g_copy_index(ahead_copy, 0) <= next_frame_beat || g_copy_index(ahead_copy, 1) <= next_frame_beat
           || g_copy_index(1 - ahead_copy, 0) < refa_stop[1 - ahead_copy]) begin
      @(negedge clk);
      if (out_index[0] + out_index[1] + refa_at[0] + refa_at[1] + refb_at[0] + refb_at[1] != seen)
        moved = cycle;
      seen = out_index[0] + out_index[1] + refa_at[0] + refa_at[1] + refb_at[0] + refb_at[1];
      if (cycle - moved > STOP_CYCLES)
        fail($sformatf("the %s copy did not begin frame %0d while the other waits at beat %0d; %s",
                       ahead_copy == 0 ? "west" : "east", clear_frame + 1, refa_stop[1 - ahead_copy],
                       pair_report()));
    end
    wait_cycles(band_pause ? BAND_PAUSE_CYCLES : 200);
    if (band_pause && (vector_index(1 - ahead_copy) != pause_vector || n_refa_valid[1 - ahead_copy]))
      fail($sformatf("bench: the other copy is not paused at vector %0d with no beat of reference A offered; %s",
                     pause_vector, pair_report()));
    $display("the %s copy began frame %0d while the other's reference A waits at row %0d of frame %0d, cycle %0d; %s",
             ahead_copy == 0 ? "west" : "east", clear_frame + 1,
             (refa_stop[1 - ahead_copy] - frame_start(clear_frame, band_rows * 160)) / 160, clear_frame, cycle,
             pair_report());
    refa_stop[1 - ahead_copy] = NEVER;
    vec_hold = '{NEVER, NEVER};
  end
  finish_or_stop();
  if (ordered)
    disable fork;
  read_copies($sformatf("after the seam joined at frame %0d%s", clear_frame + 1, order_note), locked, locked);
endtask

// REFERENCE B A FRAME BEHIND AFTER RESET
// Both copies are programmed during the core reset, and every source waits
// for the readies. Then both references A, the vectors, the outer
// neighbours and the other copy's reference B start the case's frame at its
// first row with its sof. Reference B of one copy starts later on the frame
// before, one repeat back with fid one less, from its first row or from
// row_start without a sof, and runs on into the case's frame. Its row starts
// of the older frame must be discarded, so that both copies lock on the
// case's frame without a restart and every output is the case's.
localparam int B_BEHIND_CYCLES = 300;

task automatic run_reset_b_behind(input int copy, input int row_start);
  automatic status_t locked = '{frame_locked: 1'b1, default: 1'b0};
  automatic int      start;
  load_case("pair_extremes");
  if (outer_edge != 2'b00 || case_frames != 1 || ref_frame != band_rows * 160)
    fail("case pair_extremes needs one frame of one band and a neighbour on each outer side");
  plan(0, 1);
  plan(1, 1);
  check_latency = 1'b1;
  refa_stop = '{0, 0};
  refb_stop = '{0, 0};
  refb_skip[copy] = row_start * 160 - ref_frame;
  refb_stop[copy] = refb_skip[copy];

  u_ring.hold(5);
  ring_rst_n = 1'b1;
  u_ring.hold(4);
  write_ring(copy_config[0], copy_config[1]);
  release_core();
  checking_x = 1'b1;
  start = cycle;
  while (!(&n_refa_ready && &n_refb_ready && hw_in_ready && he_in_ready)) begin
    @(negedge clk);
    if (cycle - start > STOP_CYCLES)
      fail($sformatf("the readies did not rise after the core reset; %s", pair_report()));
  end
  refa_stop = '{NEVER, NEVER};
  refb_stop[1 - copy] = NEVER;

  start = cycle;
  while (g_copy_index(copy, 0) == 0) begin
    @(negedge clk);
    if (cycle - start > STOP_CYCLES)
      fail($sformatf("reference A of the %s copy did not start; %s", copy == 0 ? "west" : "east", pair_report()));
  end
  wait_cycles(B_BEHIND_CYCLES);
  $display("reference B of the %s copy starts the older frame at row %0d, cycle %0d; %s", copy == 0 ? "west" : "east",
           row_start, cycle, pair_report());
  refb_stop[copy] = NEVER;
  finish_or_stop();
  read_copies("after a reference B a frame behind", locked, locked);
endtask

// FRAME STARTS ACROSS THE SEAM
// Both references A hold before each frame's first beat from frame 1 on,
// until the vectors of both copies have stalled. The east copy's goes on
// first and the west copy's a number of cycles later, one fewer in each
// frame, so that in one frame the west copy takes its own sof in the cycle
// in which its east halo stream takes the east copy's, and in the next the
// west copy begins its frame before that halo's sof arrives. The halo's
// next frame starts at the row that A begins with its sof, so no frame may
// be lost or restarted.
localparam int SOF_OFFSETS = 16;

task automatic run_seam_sof_offsets();
  automatic status_t locked = '{frame_locked: 1'b1, default: 1'b0};
  automatic int      start;
  load_case("pair_default");
  if (case_frames != 1 || ref_frame != band_rows * 160)
    fail("case pair_default needs one frame of one band");
  plan(0, SOF_OFFSETS + 1);
  plan(1, SOF_OFFSETS + 1);
  check_latency = 1'b1;
  refa_stop = '{ref_frame, ref_frame};
  bring_up();

  for (int frame = 1; frame <= SOF_OFFSETS; frame++) begin
    automatic int frame_beat = frame * ref_frame;
    start = cycle;
    while (g_copy_index(0, 0) < frame_beat || g_copy_index(1, 0) < frame_beat) begin
      @(negedge clk);
      if (cycle - start > STOP_CYCLES)
        fail($sformatf("the references A did not reach frame %0d; %s", frame, pair_report()));
    end
    wait_vectors_stalled(0);
    wait_vectors_stalled(1);
    refa_stop[1] = frame_beat + ref_frame;
    wait_cycles(SOF_OFFSETS - frame);
    refa_stop[0] = frame_beat + ref_frame;
  end

  refa_stop = '{NEVER, NEVER};
  finish_or_stop();
  read_copies("after the frame starts across the seam", locked, locked);
endtask

// DISPATCH
task automatic directed_test(input string name, output bit known);
  known = 1'b1;
  case (name)
    "directed_west_merge": run_west_merge();
    "directed_seam_merge": run_seam_merge();
    "fetch_order":         run_fetch_order();
    "fetch_order_reset":   run_fetch_order_reset(1'b0);
    "fetch_order_reset_b": run_fetch_order_reset(1'b1);
    "restart_chain":       run_restart_chain(0, 1'b0);
    "restart_chain_part":  run_restart_chain(0, 1'b1);
    "restart_chain_east_part": run_restart_chain(1, 1'b1);
    "edge_west_set":       run_edge_west_set();
    "edge_west_clear":     run_edge_clear(0);
    "edge_east_clear":     run_edge_clear(1);
    "restart_band_west":   run_restart_band(0, 1'b0);
    "restart_band_east":   run_restart_band(1, 1'b0);
    "restart_band_west_held": run_restart_band(0, 1'b1);
    "restart_band_east_held": run_restart_band(1, 1'b1);
    "restart_seam":        run_restart_seam();
    "seam_clear_1":        run_seam_clear(1);
    "seam_clear_2":        run_seam_clear(2);
    "seam_clear_3":        run_seam_clear(3);
    "seam_clear_4":        run_seam_clear(4);
    "seam_clear_order_1":  run_seam_clear(1, 1'b1);
    "seam_clear_order_2":  run_seam_clear(2, 1'b1);
    "seam_clear_order_3":  run_seam_clear(3, 1'b1);
    "seam_clear_ahead":    run_seam_clear(2, 1'b0, 1);
    "seam_clear_ahead_bands": run_seam_clear(1, 1'b0, 0);
    "seam_clear_stale":    run_seam_clear(1, 1'b0, -1, 1'b1);
    "seam_clear_band_pause_west": run_seam_clear(1, 1'b0, 0, 1'b0, 1'b1);
    "seam_clear_band_pause_east": run_seam_clear(1, 1'b0, 1, 1'b0, 1'b1);
    "seam_clear_band_pause_ready": run_seam_clear(1, 1'b0, 1, 1'b0, 1'b1, 1'b1);
    "seam_clear_order_mirrored_1": begin
      order_mirrored = 1'b1;
      run_seam_clear(1, 1'b1);
    end
    "seam_clear_order_mirrored_2": begin
      order_mirrored = 1'b1;
      run_seam_clear(2, 1'b1);
    end
    "outer_west_join_band_pause": run_outer_join_pause(0, 1'b0);
    "outer_east_join_band_pause": run_outer_join_pause(1, 1'b0);
    "outer_west_join_band_pause_ready": run_outer_join_pause(0, 1'b1);
    "reset_b_behind_west": run_reset_b_behind(0, 0);
    "reset_b_behind_east": run_reset_b_behind(1, 0);
    "reset_b_behind_west_row_3": run_reset_b_behind(0, 3);
    "reset_b_behind_east_row_3": run_reset_b_behind(1, 3);
    "seam_sof_offsets":    run_seam_sof_offsets();
`ifdef MBC_R4
    "directed_first_row":  run_first_row();
`endif
    default:               known = 1'b0;
  endcase
endtask
