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
// STOPS
// Within the source rule the block must go on, so a run names a stop once
// no stream has moved for STOP_CYCLES cycles.
localparam int STOP_CYCLES = 10000;
localparam int HALO_WAIT = 2000;
localparam int SOF_WAIT = 20000;

// The report is joined from two format strings, because one built by concatenation reads as
// a number in Verilator.
function automatic string stream_report();
  automatic string streams = $sformatf("refa %0d (row %0d beat %0d), refb %0d (row %0d beat %0d), vec %0d, ",
                                       refa_index, refa_index / 160, refa_index % 160, refb_index, refb_index / 160,
                                       refb_index % 160, vec_index);
  return {streams, $sformatf("hw_in %0d, he_in %0d, out %0d of %0d; readies refa %b refb %b vec %b hw_in %b he_in %b",
                             hw_in_index, he_in_index, out_index, out_end, n_refa_ready, n_refb_ready, n_vec_ready,
                             hw_in_ready, he_in_ready)};
endfunction

// The ring is programmed while the core is held in reset, and the core
// takes the update as the reset ends.
task automatic bring_up_programmed();
  u_ring.hold(5);
  ring_rst_n = 1'b1;
  u_ring.hold(4);
  write_config(case_config);
  release_core();
  expect_readies("the core reset after programming");
  checking_x = 1'b1;
endtask

task automatic finish_or_stop();
  automatic int moved = cycle;
  automatic int seen = -1;
  while (out_index < out_end || hw_out_index < hw_out_end || he_out_index < he_out_end
         || refa_index < ref_end || refb_index < ref_end || vec_index < vec_end
         || hw_in_index < hw_in_end || he_in_index < he_in_end) begin
    automatic int sum = out_index + hw_out_index + he_out_index + refa_index + refb_index + vec_index
                        + hw_in_index + he_in_index;
    if (sum != seen) begin
      seen = sum;
      moved = cycle;
    end
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("the block stopped: nothing moved from cycle %0d to %0d; %s", moved, cycle, stream_report()));
    @(negedge clk);
  end
  finish_run();
endtask

// Each present neighbour must deliver every halo beat of the rows below
// row_count.
task automatic wait_halo_rows(input int row_count, input string what);
  automatic int moved = cycle;
  automatic int west_seen = hw_in_index;
  automatic int east_seen = he_in_index;
  while (!halo_delivered(row_count)) begin
    @(negedge clk);
    if (hw_in_index != west_seen || he_in_index != east_seen)
      moved = cycle;
    west_seen = hw_in_index;
    east_seen = he_in_index;
    if (cycle - moved > HALO_WAIT)
      fail($sformatf("the halo of %s stopped at west beat %0d and east beat %0d of %0d each, %0d cycles before cycle %0d; %s",
                     what, hw_in_index, he_in_index, row_count * 32, HALO_WAIT, cycle, stream_report()));
  end
endtask

int vec_sof_cycle = 0;                    // cycle of the latest vector sof transfer

always_ff @(posedge clk)
  if (n_vec_valid && n_vec_ready && n_vec_sof)
    vec_sof_cycle <= cycle;

task automatic reach_output(input int index);
  automatic int moved = cycle;
  automatic int seen = out_index;
  while (out_index < index) begin
    @(negedge clk);
    if (out_index != seen)
      moved = cycle;
    seen = out_index;
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("the output stopped before beat %0d: none from cycle %0d to %0d; %s", index, moved, cycle,
                     stream_report()));
  end
endtask

task automatic wait_vector_sof(input int frame);
  automatic int start = cycle;
  while (vec_index <= frame * vec_frame) begin
    @(negedge clk);
    if (cycle - start > SOF_WAIT)
      fail($sformatf("the vector sof of frame %0d did not transfer within %0d cycles; %s", frame, SOF_WAIT,
                     stream_report()));
  end
endtask

// HALO BEFORE THE FIRST REFERENCE
// Both neighbours send row 0 before either reference sends a beat, and the
// references hold their first beat until all 32 halo beats of row 0 have
// come from each side, as the source rule allows.
task automatic run_first_row_halo();
  load_case("workload");
  if (west_edge || east_edge)
    fail("case workload needs a neighbour on each side");
  plan(frames);
  check_latency = 1'b1;
  check_order = 1'b1;
  west_lead = 1;
  east_lead = 1;
  refa_stop = 0;
  refb_stop = 0;
  bring_up(0);

  wait_halo_rows(1, "row 0, sent before the first reference beat,");
  refa_stop = NEVER;
  refb_stop = NEVER;
  while (refa_sof_frame < 0)
    @(negedge clk);
  wait_cycles(10);
  west_lead = 0;
  east_lead = 0;
  finish_or_stop();
endtask

// ENABLE OFF AT A VECTOR SOF
// An update with enable 0 applies at frame 1's vector sof while the west
// neighbour streams as fast as the credit rule allows, so beats are still on
// the link as the readies fall. Every beat sent under the rule must be kept.
// The next update, 500 cycles on, sets enable again, and the outputs stay
// bit-exact.
localparam int DISABLED_CYCLES = 500;

task automatic run_enable_off_halo();
  automatic logic [98:0] disabled;
  automatic int          streaming_row;
  automatic int          link_beats = 0;
  load_case("frames3");
  if (frames < 2 || bands != 1 || west_edge)
    fail("case frames3 needs two frames of one band and a west neighbour");
  plan(2);
  check_latency = 1'b1;
  check_order = 1'b1;
  bring_up(0);

  // the update waits in the core for frame 1's vector sof
  reach_output(400);
  vec_hold = vec_frame;
  disabled = case_config;
  disabled[0] = 1'b0;
  write_config(disabled);
  u_ring.write(chain_of(case_config), 104);

  // Frame 1's first 2R+1 rows complete, and the west halo holds before the B part of the next row.
  streaming_row = rows + 2 * reach + 1;
  hw_in_end = streaming_row * 32 + 16;
  reach_output(vec_frame);
  while (refa_index < streaming_row * 160 || refb_index < streaming_row * 160 || hw_in_index < hw_in_end
         || he_in_index < streaming_row * 32) begin
    @(negedge clk);
    if (cycle - vec_cycle[(vec_frame - 1) % VEC_DEPTH] > SOF_WAIT)
      fail($sformatf("frame 1's first rows did not come in; %s", stream_report()));
  end
  wait_cycles(200);

  vec_hold = NEVER;
  hw_in_end = 2 * halo_frame;
  wait_vector_sof(1);
  repeat (3) begin
    link_beats += int'(hw_in_valid);
    @(negedge clk);
  end
  if (link_beats == 0)
    fail($sformatf("bench: no west halo beat was on the link in the three cycles after the vector sof at cycle %0d",
                   vec_sof_cycle));

  // The readies must stay low while enable is 0.
  while (cycle < vec_sof_cycle + DISABLED_CYCLES) begin
    if (cycle > vec_sof_cycle + 3 && (n_refa_ready || n_refb_ready || n_vec_ready || hw_in_ready || he_in_ready))
      fail($sformatf("a ready is high at cycle %0d, %0d cycles after enable 0 applied at the vector sof; %s",
                     cycle, cycle - vec_sof_cycle, stream_report()));
    @(negedge clk);
  end
  $display("enable 0 from the vector sof at cycle %0d, with %0d west halo beats on the link after it; %s",
           vec_sof_cycle, link_beats, stream_report());
  u_ring.update();
  finish_or_stop();
endtask

// CORE RESET IN MID-CYCLE
// rst_n falls half a period after a clk edge, while beats are on offer with
// their readies high. Every ready must be low from that instant, so that the
// beats stay on offer through the reset and transfer after it.
task automatic reset_mid_cycle(input string what);
  automatic logic [4:0] earlier = {n_refa_ready, n_refb_ready, n_vec_ready, hw_in_ready, he_in_ready};
  automatic logic [4:0] readies;
  automatic int         refa_held = refa_index;
  automatic int         refb_held = refb_index;
  automatic int         vec_held = vec_index;
  automatic int         fall_cycle = cycle;
  rst_n = 1'b0;
  neighbours_active = 1'b0;
  #(period_ns * 0.05);
  readies = {n_refa_ready, n_refb_ready, n_vec_ready, hw_in_ready, he_in_ready};
  if (readies != 5'b0)
    fail($sformatf("readies %b (refa, refb, vec, hw_in, he_in) %0.0f ps after rst_n fell in mid-cycle %0d, at %s; %b before",
                   readies, period_ns * 50.0, fall_cycle, what, earlier));

  repeat (6) begin
    @(negedge clk);
    if (refa_index != refa_held || refb_index != refb_held || vec_index != vec_held)
      fail($sformatf("beats on offer as rst_n fell in cycle %0d, at %s, transferred during the core reset: refa %0d to %0d, refb %0d to %0d, vec %0d to %0d by cycle %0d",
                     fall_cycle, what, refa_held, refa_index, refb_held, refb_index, vec_held, vec_index, cycle));
  end
  relock();
  release_core();
  expect_readies(what);
  $display("reset in mid-cycle %0d at %s: readies %b before, low after; beats held at refa %0d, refb %0d, vec %0d",
           fall_cycle, what, earlier, refa_held, refb_held, vec_held);
endtask

task automatic run_reset_readies();
  automatic int start;
  load_case("frames3");
  if (frames != 3 || bands != 1 || west_edge || east_edge)
    fail("case frames3 needs three frames of one band and a neighbour on each side");
  plan(frames);
  check_latency = 1'b1;
  bring_up(0);

  // frame 1's sof on offer on both references
  refa_stop = ref_frame;
  refb_stop = ref_frame;
  start = cycle;
  while (refa_index < ref_frame || refb_index < ref_frame || !n_refa_ready || !n_refb_ready) begin
    @(negedge clk);
    if (cycle - start > SOF_WAIT)
      fail($sformatf("bench: the references did not reach frame 1 with their readies high; %s", stream_report()));
  end
  refa_stop = NEVER;
  refb_stop = NEVER;
  @(negedge clk);
  if (!(n_refa_valid && n_refb_valid && n_refa_ready && n_refb_ready))
    fail($sformatf("bench: frame 1's sof is not on offer with both readies high; %s", stream_report()));
  reset_mid_cycle("frame 1's sof on both references");

  // a vector, both halo links and reference A in mid-frame
  reach_output(vec_frame + 1000);
  start = cycle;
  while (!(n_vec_valid && n_vec_ready && n_refa_valid && n_refa_ready && hw_in_ready && he_in_ready)) begin
    @(negedge clk);
    if (cycle - start > SOF_WAIT)
      fail($sformatf("bench: found no cycle with a vector and reference A on offer and every ready high; %s",
                     stream_report()));
  end
  reset_mid_cycle("a vector and reference A on offer in mid-frame");
  finish_or_stop();
endtask

// FRAMES OF A ONE-FRAME CASE
// Frame f repeats the case with every fid moved on by f.
task automatic repeat_frames(input int count);
  if (frames != 1 || count * ref_count > REF_DEPTH || count * vec_count > VEC_DEPTH
      || count * halo_frame > HALO_DEPTH)
    fail($sformatf("bench: the case cannot run as %0d frames", count));
  for (int f = 1; f < count; f++) begin
    for (int i = 0; i < ref_frame; i++) begin
      refa_beats[f * ref_frame + i] = {refa_beats[i][163:162] + 2'(f), refa_beats[i][161:0]};
      refb_beats[f * ref_frame + i] = {refb_beats[i][163:162] + 2'(f), refb_beats[i][161:0]};
    end
    for (int i = 0; i < vec_frame; i++) begin
      vec_beats[f * vec_frame + i] = {vec_beats[i][113:112] + 2'(f), vec_beats[i][111:0]};
      out_beats[f * vec_frame + i] = {out_beats[i][83:82] + 2'(f), out_beats[i][81:0]};
    end
    for (int i = 0; i < halo_frame; i++) begin
      hw_in_beats[f * halo_frame + i] = {hw_in_beats[i][84:83] + 2'(f), hw_in_beats[i][82:0]};
      hw_out_beats[f * halo_frame + i] = {hw_out_beats[i][84:83] + 2'(f), hw_out_beats[i][82:0]};
      he_in_beats[f * halo_frame + i] = {he_in_beats[i][84:83] + 2'(f), he_in_beats[i][82:0]};
      he_out_beats[f * halo_frame + i] = {he_out_beats[i][84:83] + 2'(f), he_out_beats[i][82:0]};
    end
  end
  frames = count;
  ref_count *= count;
  vec_count *= count;
  out_count *= count;
  hw_in_count *= count;
  hw_out_count *= count;
  he_in_count *= count;
  he_out_count *= count;
endtask

// A neighbour on an edge side (0 west, 1 east) whose halo carries exactly
// the edge fill of our own rows, so that every output is the edge case's
// whichever rows take the fill. The halo output beats are our own columns.
function automatic logic [79:0] fill_beat(input int side, input logic [159:0] edge_beat);
  automatic logic [39:0] pair = (side == 0)
                                ? {edge_beat[39:30], edge_beat[9:0], edge_beat[19:0]}
                                : {edge_beat[159:140], edge_beat[139:130], edge_beat[149:140]};
  return {pair, pair};
endfunction

task automatic edge_neighbour(input int side);
  for (int i = 0; i < frames * halo_frame; i++) begin
    automatic int          row = i / 32;
    automatic int          reference = (i % 32) / 16;
    automatic int          part_beat = i % 16;
    automatic logic [1:0]  fid = refa_beats[row * 160][163:162];
    automatic logic        sol = i % 32 == 0;
    automatic logic        sof = opens_frame(i, rows * 32);
    automatic logic [159:0] edge_beat = reference ? refb_beats[row * 160 + (side == 0 ? 0 : 159)][159:0]
                                                  : refa_beats[row * 160 + (side == 0 ? 0 : 159)][159:0];
    automatic logic [159:0] own_beat = reference ? refb_beats[row * 160 + (side == 0 ? 0 : 152) + part_beat / 2][159:0]
                                                 : refa_beats[row * 160 + (side == 0 ? 0 : 152) + part_beat / 2][159:0];
    automatic logic [84:0] halo_in = {fid, sol, sof, 1'(reference), fill_beat(side, edge_beat)};
    automatic logic [84:0] halo_out = {fid, sol, sof, 1'(reference), own_beat[80 * (part_beat % 2) +: 80]};
    if (side == 0) begin
      hw_in_beats[i] = halo_in;
      hw_out_beats[i] = halo_out;
    end else begin
      he_in_beats[i] = halo_in;
      he_out_beats[i] = halo_out;
    end
  end
  if (side == 0) begin
    hw_in_count = frames * halo_frame;
    hw_out_count = hw_in_count;
  end else begin
    he_in_count = frames * halo_frame;
    he_out_count = he_in_count;
  end
endtask

// EDGE FLAG CLEARED
// A copy locked as an edge copy on one side gets a neighbour there. The
// update that clears the flag is written during frame k-1 and applies at
// frame k's vector sof. The side keeps its fill through frame k, and the
// neighbour sends from frame k+1's first row. The halo output of that side
// must be idle up to frame k+1 and carry that frame from its first row, sof
// on A's first beat. No frame may be lost, and the block may not restart.
task automatic run_edge_clear(input int side, input int switch_frame);
  automatic logic [98:0] cleared;
  automatic string       name = (side == 0) ? "edge_west" : "edge_east";
  automatic status_t     status = '{frame_locked: 1'b1, default: 1'b0};
  load_case(name);
  if (frames != 1 || bands != 1 || !case_config[1 + side] || case_config[2 - side])
    fail($sformatf("case %s needs one frame of one band and an edge on that side alone", name));
  repeat_frames(switch_frame + 2);
  edge_neighbour(side);
  plan(frames);
  check_latency = 1'b1;
  // A lost frame shows at the output. The vector spacing check stays off, since it
  // would fire first, at the restart that loses it.
  lock_start = NEVER;
  if (side == 0) begin
    west_jump_index = (switch_frame + 1) * halo_frame;
    hw_out_jump_index = (switch_frame + 1) * halo_frame;
  end else begin
    east_jump_index = (switch_frame + 1) * halo_frame;
    he_out_jump_index = (switch_frame + 1) * halo_frame;
  end
  pulse_jumps(1'b1, 1'b1);
  bring_up(0);

  reach_output((switch_frame - 1) * vec_frame + 400);
  vec_hold = switch_frame * vec_frame;
  cleared = case_config;
  cleared[1 + side] = 1'b0;
  write_config(cleared);
  vec_hold = NEVER;

  wait_vector_sof(switch_frame);
  if (side == 0) begin
    west_edge = 1'b0;
    hw_in_end = frames * halo_frame;
    hw_out_end = frames * halo_frame;
  end else begin
    east_edge = 1'b0;
    he_in_end = frames * halo_frame;
    he_out_end = frames * halo_frame;
  end
  $display("%s cleared at the vector sof of frame %0d, cycle %0d", side == 0 ? "edge_west" : "edge_east",
           switch_frame, vec_sof_cycle);
  finish_or_stop();
  read_ring($sformatf("after the join at frame %0d", switch_frame + 1), cleared, status, cleared);
endtask

// EDGE FLAG SET
// A copy runs with a neighbour on one side. That neighbour delivers frame 1's
// first 2R+1 rows, then the A part and five B beats of the next row, and
// stops, as a neighbour does whose own edge flag is set at its sof. Our
// update that sets the flag applies at frame 1's vector sof, so the fill
// must complete the rows that lack their halo. The halo output of that side
// is compared up to the switch.
task automatic run_edge_set(input int side);
  automatic logic [98:0] set;
  automatic string       name = (side == 0) ? "edge_west" : "edge_east";
  automatic int          halo_stop;
  load_case(name);
  if (frames != 1 || bands != 1 || !case_config[1 + side] || case_config[2 - side])
    fail($sformatf("case %s needs one frame of one band and an edge on that side alone", name));
  halo_stop = (rows + 2 * reach + 1) * 32 + 21;
  repeat_frames(3);
  edge_neighbour(side);
  set = case_config;
  case_config[1 + side] = 1'b0;
  if (side == 0)
    west_edge = 1'b0;
  else
    east_edge = 1'b0;
  plan(frames);
  check_latency = 1'b1;
  if (side == 0)
    hw_in_end = halo_stop;
  else
    he_in_end = halo_stop;
  bring_up(0);

  reach_output(400);
  vec_hold = vec_frame;
  write_config(set);
  vec_hold = NEVER;

  wait_vector_sof(1);
  if (side == 0) begin
    west_unchecked = 1'b1;
    hw_out_end = hw_out_index;
  end else begin
    east_unchecked = 1'b1;
    he_out_end = he_out_index;
  end
  wait_cycles(4);
  if (side == 0)
    west_edge = 1'b1;
  else
    east_edge = 1'b1;
  $display("%s set at the vector sof of frame 1, cycle %0d; %s", side == 0 ? "edge_west" : "edge_east",
           vec_sof_cycle, stream_report());
  finish_or_stop();
endtask

// EDGE FLAG SET WHILE THE WEST HALO RUNS AHEAD
// The west neighbour runs ahead of our references at the switch. Reference
// A waits before the first row that frame 1's first group does not read,
// and the neighbour sends all of A's part of that row and B's beats up to
// its last one, which it holds back. Reference B's beat 0 of the row waits
// for A's beats on the west link, so it is taken in the very cycle in which
// the set flag applies at frame 1's vector sof. Reference A's row then keeps
// all of its halo, and B's row keeps its words 0 to 4 and takes the fill for
// its part of word 5. The rows below are filled. Output pixels that read a
// filled halo column are taken unchecked, and every other beat must be the
// case's, so a halo part that was overwritten by the fill shows. With
// hold_b set, reference B waits before the row as well and comes in after
// the switch, so the block must remember that B's words 0 to 4 came from
// the halo.

// Columns and band rows that one reference's taps of a group reach, by the
// projection rules of the specification. The columns are widened by one on
// each side for the chroma samples.
typedef struct packed {
  int first_column;
  int last_column;
  int first_row;
  int last_row;
} tap_span_t;

function automatic int bounded(input int value, input int low, input int high);
  return (value < low) ? low : ((value > high) ? high : value);
endfunction

function automatic int magnitude_of(input int value);
  return (value < 0) ? -value : value;
endfunction

function automatic tap_span_t tap_span(input logic [113:0] vector, input logic [98:0] settings, input int reference,
                                      input int row, input int group_index);
  automatic int        mvx = int'($signed(vector[10:0]));
  automatic int        mvy = int'($signed(vector[21:11]));
  automatic int        conf = int'(vector[29:22]);
  automatic int        phase = int'(settings[10:3]);
  automatic int        magnitude = (magnitude_of(mvx) > magnitude_of(mvy)) ? magnitude_of(mvx) : magnitude_of(mvy);
  automatic int        magnitude_class = int'(magnitude >= int'(settings[50:43])) + int'(magnitude >= int'(settings[58:51]))
                                         + int'(magnitude >= int'(settings[66:59]));
  automatic int        entry = int'(settings[75 + 3 * (magnitude_class + 4 * int'(conf >= int'(settings[74:67]))) +: 3]);
  automatic int        count = smallest(reach, entry);
  automatic int        step_x = 0;
  automatic int        step_y = 0;
  automatic int        centre;
  automatic tap_span_t span;
  if (magnitude != 0) begin
    automatic logic x_major = magnitude_of(mvx) >= magnitude_of(mvy);
    automatic int   major_step = ((x_major ? mvx : mvy) > 0) ? 256 : -256;
    automatic int   minor = x_major ? mvy : mvx;
    automatic int   shift = (magnitude >= 64) ? $clog2(magnitude + 1) - 6 : 0;
    automatic int   index = magnitude >> shift;
    automatic int   minor_step = bounded((minor * ((8192 + index) / (2 * index)) + (1 << (3 + shift))) >>> (4 + shift),
                                         -256, 256);
    step_x = x_major ? major_step : minor_step;
    step_y = x_major ? minor_step : major_step;
  end
  centre = bounded((reference == 0) ? -(phase * mvx) : (256 - phase) * mvx, -61440, 61440);
  span.first_column = 4 * group_index + ((centre - 4 * count * magnitude_of(step_x) + 512) >>> 10) - 1;
  span.last_column = 4 * group_index + 3 + ((centre + 4 * count * magnitude_of(step_x) + 512) >>> 10) + 1;
  span.first_row = row + reach + ((128 - count * magnitude_of(step_y)) >>> 8);
  span.last_row = row + reach + ((128 + count * magnitude_of(step_y)) >>> 8);
  return span;
endfunction

// Rows below the held row are filled in both references, and so is
// reference B's part of word 5 in the held row.
function automatic logic reads_fill(input tap_span_t span, input int reference, input int held_row);
  for (int band_row = span.first_row; band_row <= span.last_row; band_row++) begin
    if (band_row > held_row && span.first_column < 0)
      return 1'b1;
    if (band_row == held_row && reference == 1 && span.first_column < 0 && span.last_column >= -4)
      return 1'b1;
  end
  return 1'b0;
endfunction

task automatic run_edge_set_ahead(input logic hold_b);
  automatic logic [98:0] set;
  automatic int          held_row;
  automatic int          start;
  automatic int          open = 0;
  load_case("extremes");
  if (frames != 1 || bands != 1 || west_edge)
    fail("case extremes needs one frame of one band and a west neighbour");
  repeat_frames(2);
  held_row = 2 * reach + 1;
  for (int index = 0; index < vec_frame; index++)
    for (int reference = 0; reference < 2; reference++)
      if (reads_fill(tap_span(vec_beats[vec_frame + index], case_config, reference, index / 320, index % 320),
                     reference, held_row)) begin
        open += int'(!out_open[vec_frame + index]);
        out_open[vec_frame + index] = 1'b1;
      end
  set = case_config;
  set[1] = 1'b1;
  plan(frames);
  check_latency = 1'b1;
  refa_stop = (rows + held_row) * 160;
  refb_stop = hold_b ? refa_stop : NEVER;
  hw_in_end = (rows + held_row) * 32 + 31;
  bring_up(0);

  reach_output(400);
  vec_hold = vec_frame;
  write_config(set);

  // A waits before the row, B's beat 0 of it has come in unless B is held, and the halo holds back B's last beat
  start = cycle;
  while (refa_index < refa_stop || refb_index < refa_stop + int'(!hold_b) || hw_in_index < hw_in_end) begin
    @(negedge clk);
    if (cycle - start > SOF_WAIT)
      fail($sformatf("frame 1's rows up to band row %0d did not come in; %s", held_row, stream_report()));
  end
  wait_cycles(100);
  vec_hold = NEVER;

  wait_vector_sof(1);
  west_unchecked = 1'b1;
  hw_out_end = hw_out_index;
  wait_cycles(4);
  west_edge = 1'b1;
  refa_stop = NEVER;
  refb_stop = NEVER;
  $display("edge_west set at the vector sof of frame 1, cycle %0d, with the west halo at beat %0d; %0d of frame 1's output beats read a filled column",
           vec_sof_cycle, hw_in_index, open);
  finish_or_stop();
endtask

// RESTART IN MID-BAND
// The workload runs as three frames. One running stream gives up frame 0 in
// the middle row of the second band and sends frame 1's sof as its next
// beat: reference A or B at beat RESTART_BEAT of that row, the east
// neighbour at the row's first halo beat. The other streams and the vectors
// go on with frame 0 and then frame 1, and the block discards what is left
// of frame 0 on each. The newer sof must restart the block, with
// restart_seen and without sync_error, and be taken as frame 1's first beat.
// Frames 1 and 2 must then come out in full, and every output may leave
// frame 0 for frame 1 once.
localparam int RESTART_BEAT = 37;

typedef enum int {RESTART_REF_A, RESTART_REF_B, RESTART_EAST} restart_stream_t;

function automatic string restart_name(input restart_stream_t stream);
  case (stream)
    RESTART_REF_A: return "reference A";
    RESTART_REF_B: return "reference B";
    default:       return "the east halo";
  endcase
endfunction

function automatic int restart_position(input restart_stream_t stream);
  case (stream)
    RESTART_REF_A: return refa_index;
    RESTART_REF_B: return refb_index;
    default:       return he_in_index;
  endcase
endfunction

function automatic logic restart_offered(input restart_stream_t stream);
  case (stream)
    RESTART_REF_A: return n_refa_valid;
    RESTART_REF_B: return n_refb_valid;
    default:       return he_in_valid;
  endcase
endfunction

task automatic run_restart(input restart_stream_t stream);
  automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
  automatic string   what = restart_name(stream);
  automatic int      row_beats = stream == RESTART_EAST ? 32 : 160;
  automatic int      restart_at;
  automatic int      moved;
  automatic int      seen;
  load_case("workload");
  if (frames != 1 || bands != 2 || west_edge || east_edge)
    fail("case workload needs one frame of two bands and a neighbour on each side");
  repeat_frames(3);
  restart_at = (rows + rows / 2) * row_beats + (stream == RESTART_EAST ? 0 : RESTART_BEAT);
  plan(frames);
  check_latency = 1'b1;
  check_order = 1'b1;
  case (stream)
    RESTART_REF_A: refa_stop = restart_at;
    RESTART_REF_B: refb_stop = restart_at;
    default:       he_in_end = restart_at;
  endcase
  bring_up(0);

  reach_output(600);
  read_ring($sformatf("before the restart of %s", what), case_config, status, case_config);

  // the stream stops in mid-band, with nothing on offer
  moved = cycle;
  seen = restart_position(stream);
  while (restart_position(stream) < restart_at || restart_offered(stream)) begin
    @(negedge clk);
    if (restart_position(stream) != seen)
      moved = cycle;
    seen = restart_position(stream);
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("%s stopped before beat %0d of frame 0; %s", what, restart_at, stream_report()));
  end

  // frame 1's sof comes next, and the checkers may follow it
  lock_start = vec_frame;
  out_restart_index = vec_frame;
  out_restart = 1'b1;
  restart_index = halo_frame;
  allow_restart = 1'b1;
  case (stream)
    RESTART_REF_A: begin
      refa_skip = ref_frame - restart_at;
      refa_stop = NEVER;
    end
    RESTART_REF_B: begin
      refb_skip = ref_frame - restart_at;
      refb_stop = NEVER;
    end
    default: begin
      // The neighbour is now a frame ahead of our references.
      east_lead = 1;
      east_skip = halo_frame - restart_at;
      he_in_end = frames * halo_frame;
    end
  endcase
  $display("%s sends frame 1's sof after band row %0d beat %0d of frame 0, cycle %0d; %s", what,
           restart_at / row_beats % rows, restart_at % row_beats, cycle, stream_report());

  reach_output(vec_frame + 600);
  east_lead = 0;
  status.restart_seen = 1'b1;
  read_ring($sformatf("after the restart of %s in mid-band", what), case_config, status, case_config);
  finish_or_stop();
  if (!hw_restarted || !he_restarted)
    fail("a halo output never started frame 1");
endtask

// NEXT FRAME AT A BAND START
// The case's frames have three, two and one bands. Our sources and both
// neighbours start frame 0, and one neighbour, as after a restart of its
// own, sends frame 0's first band and then frame 1 from its first row, sof
// on its first A beat, without a notice. Our sources and the other
// neighbour go on through frame 0 into frames 1 and 2. That sof falls on
// the first beat of a band, but reference A does not start frame 1 there,
// so the block must restart on frame 1 without sync_error. What is left of
// frame 0 may be lost, and every output from then on must be the case's.
// With late set, the neighbour holds frame 1 back until reference A has
// taken RESTART_BEAT beats of the band's first row, which frame 0 began.
// With held set, reference A waits before that row until the neighbour's
// first row of frame 1 has come in, so the block takes that row ahead of A
// and must restart onto frame 1 at the row, keeping the halo rows. With
// b_behind set as well, reference B waits one row further back and comes in
// only after the restart, so that B's queue holds the west parts of the row
// before and of the row itself as the block restarts. That takes a lead of
// two rows, so it is the grade's case.
task automatic run_restart_band(input int side, input logic late, input string name = "band_frames",
                                input logic held = 1'b0, input logic b_behind = 1'b0);
  automatic status_t status = '{restart_seen: 1'b1, frame_locked: 1'b1, default: 1'b0};
  automatic string   what = (side == 0) ? "the west neighbour" : "the east neighbour";
  automatic int      band_end;
  automatic int      next_frame;
  automatic int      held_beat;
  automatic int      moved;
  automatic int      seen = -1;
  load_case(name);
  if (case_frames != 3 || frame_first_band[1] != 3 || frame_first_band[2] != 5 || west_edge || east_edge)
    fail($sformatf("case %s needs frames of three, two and one bands and a neighbour on each side", name));
  band_end = rows * 32;
  next_frame = frame_start(1, rows * 32);
  held_beat = rows * 160;
  plan(frames);
  check_latency = 1'b1;
  check_order = 1'b1;
  lock_start = frame_start(1, 2560);
  out_restart = 1'b1;
  out_restart_index = frame_start(1, 2560);
  allow_restart = 1'b1;
  restart_index = next_frame;
  if (side == 0)
    hw_in_end = band_end;
  else
    he_in_end = band_end;
  if (held)
    refa_stop = held_beat;
  if (b_behind)
    refb_stop = (rows - 1) * 160;
  bring_up_programmed();

  // the neighbour's first band, then its next frame
  moved = cycle;
  while ((side == 0) ? hw_in_index < band_end : he_in_index < band_end) begin
    @(negedge clk);
    if (hw_in_index + he_in_index != seen)
      moved = cycle;
    seen = hw_in_index + he_in_index;
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("%s stopped before the end of frame 0's first band; %s", what, stream_report()));
  end
  while (late && refa_index < rows * 160 + RESTART_BEAT) begin
    @(negedge clk);
    if (refa_index != seen)
      moved = cycle;
    seen = refa_index;
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("reference A stopped before beat %0d of the second band; %s", RESTART_BEAT, stream_report()));
  end
  if (side == 0) begin
    west_skip = next_frame - band_end;
    hw_in_end = hw_in_count;
  end else begin
    east_skip = next_frame - band_end;
    he_in_end = he_in_count;
  end
  $display("%s sends frame 1 from its first row after frame 0's first band, cycle %0d; %s", what, cycle,
           stream_report());

  // reference A waits at the band's first row for the neighbour's frame 1 row
  moved = cycle;
  seen = -1;
  while (held && (((side == 0) ? hw_in_index : he_in_index) < next_frame + 32 || refa_index < held_beat)) begin
    @(negedge clk);
    if (refa_index + hw_in_index + he_in_index != seen)
      moved = cycle;
    seen = refa_index + hw_in_index + he_in_index;
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("%s stopped before halo beat %0d, or reference A before beat %0d; %s", what, next_frame + 32,
                     held_beat, stream_report()));
  end
  if (held) begin
    if (refa_index != held_beat)
      fail($sformatf("bench: reference A passed its held beat %0d; %s", held_beat, stream_report()));
    $display("reference A let go at beat %0d (row %0d) with %s at halo beat %0d, frame 1's first row from beat %0d in, cycle %0d; %s",
             refa_index, refa_index / 160, what, (side == 0) ? hw_in_index : he_in_index, next_frame, cycle,
             stream_report());
    refa_stop = NEVER;
  end
  if (b_behind) begin
    wait_cycles(300);
    refb_stop = NEVER;
  end

  finish_or_stop();
  read_ring($sformatf("after %s's next frame at a band start", what), case_config, status, case_config);
  if (!hw_restarted || !he_restarted)
    fail("a halo output never started frame 1");
endtask

// RESTART NOTICE FROM A NEIGHBOUR
// The workload runs as three frames, and the neighbour on one side (0 west,
// 1 east) sends notices in frame 1's second band, where the newer one comes
// in mid-row two rows before the band's end, while groups are in flight.
// A newer notice (fid 2) must restart the block at once. The neighbour then
// goes on with frame 2 from its first row, as a restarted copy does, but
// holds it back until both of our halo outputs have carried our own notice
// of frame 2. That notice must come within NOTICE_WAIT cycles, so the block
// cannot wait for the neighbour's frame to restart. What is left of frame 1
// may be lost, and every output from then on must be the case's. Older
// notices, one with the running fid at the band's second row start and one
// with the fid before it where the newer one would come, must be dropped
// without a restart, an error or a notice of ours, and every output must
// stay the case's.
localparam int NOTICE_WAIT = 1000;
localparam int NOTICE_BEAT = 13;

function automatic int halo_position(input int side);
  return (side == 0) ? hw_in_index : he_in_index;
endfunction

task automatic let_halo_go(input int side, input int halo_end);
  if (side == 0)
    hw_in_end = halo_end;
  else
    he_in_end = halo_end;
endtask

// The neighbour sends a notice with fid in place of case beat index, then
// case beat resume. Its halo must already be let go up to the notice.
task automatic send_notice(input int side, input int index, input int fid, input int resume, input string what);
  automatic int moved = cycle;
  automatic int seen = halo_position(side);
  if (side == 0) begin
    west_notice_fid = 2'(fid);
    west_notice_index = index;
  end else begin
    east_notice_fid = 2'(fid);
    east_notice_index = index;
  end
  while (halo_position(side) <= index) begin
    @(negedge clk);
    if (halo_position(side) != seen)
      moved = cycle;
    seen = halo_position(side);
    if (cycle - moved > STOP_CYCLES)
      fail($sformatf("%s stopped before its notice at beat %0d; %s", what, index, stream_report()));
  end
  if (side == 0) begin
    west_skip += resume - index - 1;
    west_notice_index = NEVER;
  end else begin
    east_skip += resume - index - 1;
    east_notice_index = NEVER;
  end
  $display("%s sent a notice of frame %0d in place of beat %0d (row %0d beat %0d) at cycle %0d and goes on from beat %0d; %s",
           what, fid, index, index / 32, index % 32, cycle, resume, stream_report());
endtask

task automatic run_notice(input int side, input logic newer);
  automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
  automatic string   what = (side == 0) ? "the west neighbour" : "the east neighbour";
  automatic int      late_beat;
  automatic int      start;
  load_case("workload");
  if (frames != 1 || bands != 2 || west_edge || east_edge)
    fail("case workload needs one frame of two bands and a neighbour on each side");
  repeat_frames(3);
  late_beat = halo_frame + (2 * rows - 2) * 32 + NOTICE_BEAT;
  plan(frames);
  check_latency = 1'b1;
  check_order = 1'b1;
  let_halo_go(side, late_beat + 1);
  bring_up(0);

  if (newer) begin
    lock_start = 2 * vec_frame;
    out_restart_index = 2 * vec_frame;
    out_restart = 1'b1;
    restart_index = 2 * halo_frame;
    allow_restart = 1'b1;
    if (side == 0)
      west_lead = 1;
    else
      east_lead = 1;
    send_notice(side, late_beat, 2, 2 * halo_frame, what);
    let_halo_go(side, 2 * halo_frame);

    // our notices before the neighbour's frame 2
    start = cycle;
    while (!hw_noticed || !he_noticed) begin
      @(negedge clk);
      if (cycle - start > NOTICE_WAIT)
        fail($sformatf("no notice of frame 2 on the west (%b) or east (%b) halo output within %0d cycles of the notice from %s; %s",
                       hw_noticed, he_noticed, NOTICE_WAIT, what, stream_report()));
    end
    $display("our notices of frame 2 out %0d cycles after the notice from %s", cycle - start, what);
    let_halo_go(side, frames * halo_frame);
    reach_output(2 * vec_frame + 600);
    west_lead = 0;
    east_lead = 0;
    status.restart_seen = 1'b1;
  end else begin
    send_notice(side, halo_frame + (rows + 1) * 32, 1, halo_frame + (rows + 1) * 32, what);
    send_notice(side, late_beat, 0, late_beat, what);
    let_halo_go(side, frames * halo_frame);
    reach_output(2 * vec_frame + 600);
  end
  read_ring($sformatf("after %s from %s", newer ? "a newer notice" : "older notices", what), case_config, status,
            case_config);
  finish_or_stop();
  if (newer && (!hw_restarted || !he_restarted))
    fail("a halo output never started frame 2");
endtask

// NEXT FRAME AHEAD OF REFERENCE A AT A JOIN
// The case's frames have one, one, two and one bands, and the copy is an
// edge copy on one side. The flag clears at frame 1's vector sof, so the
// side keeps its fill through frame 1 and joins at frame 2's first row.
// With early set, the neighbour sends frame 2 from its first row as soon as
// the switch applies, while reference A pauses for JOIN_PAUSE cycles before
// band row JOIN_HELD_ROW of frame 1. The pause is a fixed time, because a
// source must not wait on the next frame's halo. The block has to hold the
// neighbour's sof until A takes frame 2's sof. It may not restart, so every
// output must be the case's.
// Without early, the neighbour joins once A has begun frame 2, sends its
// first band and then frame 3 from its first row, while A waits before
// frame 2's second band, and the restart goes onto frame 3. What is left of
// A's frame may be lost, and every output from the restart frame on must be
// the case's.
localparam int JOIN_HELD_ROW = 9;
localparam int JOIN_PAUSE = 2000;

task automatic run_edge_join(input int side, input logic early);
  automatic logic [98:0] cleared;
  automatic string       name = (side == 0) ? "edge_west_frames" : "edge_east_frames";
  automatic string       what = (side == 0) ? "the west neighbour" : "the east neighbour";
  automatic status_t     status = '{restart_seen: !early, frame_locked: 1'b1, default: 1'b0};
  automatic int          join_beat;
  automatic int          halo_held;
  automatic int          held_beat;
  automatic int          start;
  load_case(name);
  if (case_frames != 4 || frame_first_band[2] != 2 || frame_first_band[3] != 4 || !case_config[1 + side]
      || case_config[2 - side])
    fail($sformatf("case %s needs frames of one, one, two and one bands and an edge on that side alone", name));
  edge_neighbour(side);
  join_beat = frame_start(2, rows * 32);
  halo_held = early ? frames * halo_frame : join_beat + rows * 32;
  held_beat = early ? frame_start(1, rows * 160) + JOIN_HELD_ROW * 160 : frame_start(2, rows * 160) + rows * 160;
  plan(frames);
  check_latency = 1'b1;
  check_order = 1'b1;
  if (!early) begin
    lock_start = frame_start(3, 2560);
    out_restart = 1'b1;
    out_restart_index = frame_start(3, 2560);
    allow_restart = 1'b1;
    restart_index = frame_start(3, rows * 32);
  end
  if (side == 0) begin
    west_jump_index = join_beat;
    hw_out_jump_index = join_beat;
  end else begin
    east_jump_index = join_beat;
    he_out_jump_index = join_beat;
  end
  pulse_jumps(1'b1, 1'b1);
  refa_stop = held_beat;
  bring_up(0);

  reach_output(400);
  vec_hold = frame_start(1, 2560);
  cleared = case_config;
  cleared[1 + side] = 1'b0;
  write_config(cleared);
  vec_hold = NEVER;

  start = cycle;
  while (vec_index <= frame_start(1, 2560)) begin
    @(negedge clk);
    if (cycle - start > SOF_WAIT)
      fail($sformatf("the vector sof of frame 1 did not transfer within %0d cycles; %s", SOF_WAIT, stream_report()));
  end
  if (side == 0) begin
    west_edge = 1'b0;
    hw_out_end = frames * halo_frame;
  end else begin
    east_edge = 1'b0;
    he_out_end = frames * halo_frame;
  end
  $display("%s cleared at the vector sof of frame 1, cycle %0d", side == 0 ? "edge_west" : "edge_east",
           vec_sof_cycle);

  // Without early, the neighbour waits for reference A's frame 2 sof.
  start = cycle;
  while (!early && refa_index <= frame_start(2, rows * 160)) begin
    @(negedge clk);
    if (cycle - start > SOF_WAIT)
      fail($sformatf("reference A did not begin frame 2 within %0d cycles; %s", SOF_WAIT, stream_report()));
  end
  let_halo_go(side, halo_held);
  start = cycle;
  while (!early && halo_position(side) < halo_held) begin
    @(negedge clk);
    if (cycle - start > 4 * STOP_CYCLES)
      fail($sformatf("%s stopped before the end of frame 2's first band; %s", what, stream_report()));
  end
  if (!early) begin
    if (side == 0)
      west_skip = frame_start(3, rows * 32) - halo_held;
    else
      east_skip = frame_start(3, rows * 32) - halo_held;
    let_halo_go(side, frames * halo_frame);
  end

  // the next frame's first row from the neighbour while A waits before its row
  if (early) begin
    wait_cycles(JOIN_PAUSE);
    if (refa_index != held_beat || halo_position(side) <= join_beat)
      fail($sformatf("bench: reference A is not at beat %0d or %s has not sent frame 2's sof after a pause of %0d cycles; %s",
                     held_beat, what, JOIN_PAUSE, stream_report()));
  end else begin
    start = cycle;
    while (halo_position(side) < restart_index + 32 || refa_index < held_beat) begin
      @(negedge clk);
      if (cycle - start > STOP_CYCLES)
        fail($sformatf("the first row of frame 3 from %s or reference A up to beat %0d did not come in; %s", what,
                       held_beat, stream_report()));
    end
    wait_cycles(200);
  end
  $display("%s sent frame %0d from its first row while reference A waits at row %0d beat 0, cycle %0d; %s", what,
           early ? 2 : 3, held_beat / 160, cycle, stream_report());
  refa_stop = NEVER;
  let_halo_go(side, frames * halo_frame);

  finish_or_stop();
  read_ring($sformatf("after %s's frame %0d ahead of reference A", what, early ? 2 : 3), cleared, status, cleared);
  if (!early && (side == 0 ? !he_restarted : !hw_restarted))
    fail($sformatf("the %s halo output never started frame 3", side == 0 ? "east" : "west"));
  if (!early && (side == 0 ? !hw_restarted : !he_restarted))
    fail("the joined halo output never started frame 3");
endtask

// STALE HALO HEAD AT A JOIN
// The copy first comes up with a neighbour on the edge side while its
// references and vectors wait, and that neighbour sends the first eight beats
// of frame 2's first row. A core reset then makes the side an edge again and
// leaves those beats in the receive FIFO, empty, with frame 2's sof at its
// head. The update that clears the flag applies at frame 1's vector sof, and
// the neighbour sends frame 2 once reference A has begun it. The side must
// join there with the neighbour's beats and without a restart, so an empty
// FIFO whose stale head is taken for a join shows as a lost frame.
task automatic run_edge_join_stale(input int side);
  automatic logic [98:0] edge_config;
  automatic logic [98:0] cleared;
  automatic string       name = (side == 0) ? "edge_west" : "edge_east";
  automatic string       what = (side == 0) ? "the west neighbour" : "the east neighbour";
  automatic status_t     status = '{frame_locked: 1'b1, default: 1'b0};
  automatic int          burst_end;
  automatic int          start;
  load_case(name);
  if (frames != 1 || bands != 1 || !case_config[1 + side] || case_config[2 - side])
    fail($sformatf("case %s needs one frame of one band and an edge on that side alone", name));
  repeat_frames(3);
  edge_neighbour(side);
  plan(frames);
  check_latency = 1'b1;
  lock_start = NEVER;
  edge_config = case_config;
  cleared = case_config;
  cleared[1 + side] = 1'b0;

  // live side, frame 2's first eight beats from the neighbour
  burst_end = 2 * halo_frame + 8;
  refa_stop = 0;
  refb_stop = 0;
  vec_hold = 0;
  if (side == 0) begin
    west_edge = 1'b0;
    west_lead = 3;
    west_jump_index = 2 * halo_frame;
  end else begin
    east_edge = 1'b0;
    east_lead = 3;
    east_jump_index = 2 * halo_frame;
  end
  let_halo_go(side, burst_end);
  pulse_jumps(1'b1, 1'b0);
  case_config = cleared;
  bring_up(0);
  start = cycle;
  while (halo_position(side) < burst_end) begin
    @(negedge clk);
    if (cycle - start > HALO_WAIT)
      fail($sformatf("bench: %s sent %0d of its eight beats; %s", what, halo_position(side) - 2 * halo_frame,
                     stream_report()));
  end
  wait_cycles(20);

  // core reset with the edge programmed again
  assert_core();
  case_config = edge_config;
  write_config(edge_config);
  let_halo_go(side, 0);
  if (side == 0) begin
    west_edge = 1'b1;
    west_lead = 0;
    west_jump_index = 2 * halo_frame;
    hw_out_jump_index = 2 * halo_frame;
  end else begin
    east_edge = 1'b1;
    east_lead = 0;
    east_jump_index = 2 * halo_frame;
    he_out_jump_index = 2 * halo_frame;
  end
  pulse_jumps(1'b1, 1'b1);
  refa_stop = NEVER;
  refb_stop = NEVER;
  vec_hold = NEVER;
  release_core();
  expect_readies("the core reset that makes the side an edge");
  $display("%s left frame 2's first eight beats in the receive FIFO before the core reset; %s", what,
           stream_report());

  reach_output(400);
  vec_hold = vec_frame;
  write_config(cleared);
  vec_hold = NEVER;
  wait_vector_sof(1);
  if (side == 0) begin
    west_edge = 1'b0;
    hw_in_end = frames * halo_frame;
    hw_out_end = frames * halo_frame;
  end else begin
    east_edge = 1'b0;
    he_in_end = frames * halo_frame;
    he_out_end = frames * halo_frame;
  end
  $display("%s cleared at the vector sof of frame 1, cycle %0d", side == 0 ? "edge_west" : "edge_east",
           vec_sof_cycle);
  finish_or_stop();
  read_ring("after the join at frame 2", cleared, status, cleared);
endtask

// NEIGHBOUR AHEAD OF REFERENCE A AT A JOIN
// The flag clears at frame 1's vector sof while reference A waits before
// band row 2R+2 of frame 1, and the neighbour then sends frame 2 from its
// first row at once, as a neighbour that waits on nothing of this copy may.
// Its beats must wait on the link until reference A starts frame 2, so A's
// rows of frame 1 keep their fill, no frame is lost and no restart comes.
task automatic run_edge_join_ahead(input int side);
  automatic logic [98:0] cleared;
  automatic string       name = (side == 0) ? "edge_west" : "edge_east";
  automatic string       what = (side == 0) ? "the west neighbour" : "the east neighbour";
  automatic status_t     status = '{frame_locked: 1'b1, default: 1'b0};
  automatic int          start;
  load_case(name);
  if (frames != 1 || bands != 1 || !case_config[1 + side] || case_config[2 - side])
    fail($sformatf("case %s needs one frame of one band and an edge on that side alone", name));
  repeat_frames(3);
  edge_neighbour(side);
  plan(frames);
  check_latency = 1'b1;
  lock_start = NEVER;
  if (side == 0) begin
    west_jump_index = 2 * halo_frame;
    hw_out_jump_index = 2 * halo_frame;
  end else begin
    east_jump_index = 2 * halo_frame;
    he_out_jump_index = 2 * halo_frame;
  end
  pulse_jumps(1'b1, 1'b1);
  refa_stop = ref_frame + (2 * reach + 2) * 160;
  bring_up(0);

  reach_output(400);
  vec_hold = vec_frame;
  cleared = case_config;
  cleared[1 + side] = 1'b0;
  write_config(cleared);
  vec_hold = NEVER;
  wait_vector_sof(1);
  if (side == 0) begin
    west_edge = 1'b0;
    west_lead = 2;
    hw_in_end = frames * halo_frame;
    hw_out_end = frames * halo_frame;
  end else begin
    east_edge = 1'b0;
    east_lead = 2;
    he_in_end = frames * halo_frame;
    he_out_end = frames * halo_frame;
  end
  $display("%s cleared at the vector sof of frame 1, cycle %0d", side == 0 ? "edge_west" : "edge_east",
           vec_sof_cycle);

  // frame 2 on the link while reference A waits in frame 1
  start = cycle;
  while (halo_position(side) < 2 * halo_frame + 4 || refa_index < refa_stop) begin
    @(negedge clk);
    if (cycle - start > HALO_WAIT)
      fail($sformatf("bench: %s did not start frame 2 while reference A waits at row %0d; %s", what,
                     refa_stop / 160, stream_report()));
  end
  wait_cycles(200);
  $display("%s sent %0d beats of frame 2 while reference A waits at row %0d beat 0, cycle %0d; %s", what,
           halo_position(side) - 2 * halo_frame, refa_stop / 160, cycle, stream_report());
  refa_stop = NEVER;
  finish_or_stop();
  read_ring("after the join at frame 2", cleared, status, cleared);
endtask

// JOIN AT AN INNER BAND END
// The flag clears at the vector sof of frame 2, the case's frame of two
// bands, so the side keeps its fill through frame 2 and joins at frame 3's
// first row. Reference A pauses before frame 2's second band, and the
// neighbour sends frame 3 from its first row, a band ahead of A. The block
// must hold that row's sof at the halo head until A has taken frame 2's last
// beat, whose fid names frame 3, and place the row where A's sof starts
// frame 3. Frame 2's second band keeps the fill. There must be no restart,
// no notice and no sync_error, and every output beat must be the case's.
// The variants differ in what A and the vectors do during the pause:
// - JOIN_HALO_FIRST: the neighbour sends as the switch applies and the bench
//   holds the vectors at the band end.
// - JOIN_HALO_IN_PAUSE: as JOIN_HALO_FIRST, but the neighbour starts
//   JOIN_LATE_CYCLES after the band's last output beat, when A, the vectors
//   and the output all wait at the band end.
// - JOIN_VECTORS_ON_READY: the vector source is never held and offers a beat
//   only while n_vec_ready is high, and A pauses for JOIN_READY_PAUSE cycles.
// A pause lasts at least JOIN_BAND_PAUSE cycles from A's last beat of the band.
typedef enum int {JOIN_HALO_FIRST, JOIN_HALO_IN_PAUSE, JOIN_VECTORS_ON_READY} join_pause_t;

localparam int JOIN_TAKEN = 10;        // link beats past the frame's first that show its sof taken
localparam int JOIN_LATE_CYCLES = 300;
localparam int JOIN_BAND_PAUSE = 2000;
localparam int JOIN_READY_PAUSE = 6000;

// The pin register and the receive FIFO hold nine beats, so a link that has
// carried ten beats of the joined row shows that the block has taken its sof
// from the FIFO's head. That must not come before A's last beat of the frame
// before.
logic join_watch = 1'b0;
int   join_side = 0;
int   join_halo_beat = 0;
int   join_refa_beat = 0;

always_ff @(posedge clk)
  if (join_watch && halo_position(join_side) >= join_halo_beat + JOIN_TAKEN && refa_index < join_refa_beat)
    fail($sformatf("the %s link carried %0d beats of frame 3's first row by cycle %0d, so the block took its sof from the halo head while reference A was at beat %0d (row %0d beat %0d), before frame 2's last beat %0d; %s",
                   join_side == 0 ? "west" : "east", halo_position(join_side) - join_halo_beat, cycle, refa_index,
                   refa_index / 160, refa_index % 160, join_refa_beat - 1, stream_report()));

function automatic logic [84:0] halo_in_beat(input int side, input int index);
  return (side == 0) ? hw_in_beats[index] : he_in_beats[index];
endfunction

task automatic run_edge_join_band_pause(input int side, input join_pause_t variant);
  automatic logic [98:0] cleared;
  automatic string       name = (side == 0) ? "edge_west_frames" : "edge_east_frames";
  automatic string       what = (side == 0) ? "the west neighbour" : "the east neighbour";
  automatic status_t     status = '{frame_locked: 1'b1, default: 1'b0};
  automatic logic        rows_differ = 1'b0;
  automatic int          join_beat;
  automatic int          band_end;
  automatic int          vector_band_end;
  automatic int          pause_cycles = (variant == JOIN_VECTORS_ON_READY) ? JOIN_READY_PAUSE : JOIN_BAND_PAUSE;
  automatic int          pause_start;
  automatic int          band_out_cycle;
  automatic int          start;
  load_case(name);
  if (case_frames != 4 || frame_first_band[2] != 2 || frame_first_band[3] != 4 || !case_config[1 + side]
      || case_config[2 - side])
    fail($sformatf("case %s needs frames of one, one, two and one bands and an edge on that side alone", name));
  edge_neighbour(side);
  join_beat = frame_start(3, rows * 32);
  band_end = frame_start(2, rows * 160) + rows * 160;
  vector_band_end = frame_start(2, 2560) + 2560;

  // The neighbour's halo is the fill of each row, so only a row that differs shows where it went.
  rows_differ = !halo_rows_equal(side, join_beat / 32, band_end / 160);
  if (!rows_differ)
    fail($sformatf("case %s: frame 3's first row and frame 2's second band's first row have the same halo", name));

  plan(frames);
  check_latency = 1'b1;
  check_order = 1'b1;
  if (side == 0) begin
    west_jump_index = join_beat;
    hw_out_jump_index = join_beat;
  end else begin
    east_jump_index = join_beat;
    he_out_jump_index = join_beat;
  end
  pulse_jumps(1'b1, 1'b1);
  refa_stop = band_end;
  vec_on_ready = variant == JOIN_VECTORS_ON_READY;
  bring_up(0);

  // update for frame 2
  reach_output(frame_start(1, 2560) + 400);
  if (variant != JOIN_VECTORS_ON_READY)
    vec_hold = frame_start(2, 2560);
  cleared = case_config;
  cleared[1 + side] = 1'b0;
  write_config(cleared);
  if (vec_index > frame_start(2, 2560))
    fail($sformatf("bench: the vectors reached frame 2 before the update was written; %s", stream_report()));
  if (variant != JOIN_VECTORS_ON_READY)
    vec_hold = vector_band_end;

  start = cycle;
  while (vec_index <= frame_start(2, 2560)) begin
    @(negedge clk);
    if (cycle - start > SOF_WAIT)
      fail($sformatf("the vector sof of frame 2 did not transfer within %0d cycles; %s", SOF_WAIT, stream_report()));
  end
  if (side == 0) begin
    west_edge = 1'b0;
    hw_out_end = frames * halo_frame;
  end else begin
    east_edge = 1'b0;
    he_out_end = frames * halo_frame;
  end
  join_side = side;
  join_halo_beat = join_beat;
  join_refa_beat = frame_start(3, rows * 160);
  join_watch = 1'b1;
  if (variant != JOIN_HALO_IN_PAUSE)
    let_halo_go(side, frames * halo_frame);
  $display("%s cleared at the vector sof of frame 2, cycle %0d", side == 0 ? "edge_west" : "edge_east",
           vec_sof_cycle);

  // A at the end of frame 2's first band, then the vectors and the output
  start = cycle;
  while (refa_index < band_end || n_refa_valid) begin
    @(negedge clk);
    if (cycle - start > 4 * STOP_CYCLES)
      fail($sformatf("bench: reference A did not reach the end of frame 2's first band at beat %0d; %s", band_end,
                     stream_report()));
  end
  pause_start = cycle;
  while (vec_index < vector_band_end || n_vec_valid || out_index < vector_band_end) begin
    @(negedge clk);
    if (cycle - start > 4 * STOP_CYCLES)
      fail($sformatf("bench: the vectors or the output did not reach the end of frame 2's first band at %0d (vectors at %0d, output at %0d); %s",
                     vector_band_end, vec_index, out_index, stream_report()));
  end
  band_out_cycle = cycle;

  // frame 3's first row from the neighbour
  if (variant == JOIN_HALO_IN_PAUSE) begin
    wait_cycles(JOIN_LATE_CYCLES);
    let_halo_go(side, frames * halo_frame);
  end
  start = cycle;
  while (halo_position(side) <= join_beat) begin
    @(negedge clk);
    if (cycle - start > HALO_WAIT)
      fail($sformatf("bench: %s did not send frame 3's first beat %0d; %s", what, join_beat, stream_report()));
  end
  wait_cycles(200);
  read_ring("while reference A waits at the end of frame 2's first band", cleared, status, cleared);
  while (cycle - pause_start < pause_cycles)
    @(negedge clk);
  if (refa_index != band_end || n_refa_valid || vec_index != vector_band_end || n_vec_valid
      || out_index != vector_band_end)
    fail($sformatf("bench: reference A at beat %0d or the vectors at %0d moved, or a beat was offered, during the pause at the end of frame 2's first band; %s",
                   refa_index, vec_index, stream_report()));
  $display("%s at halo beat %0d, frame 3 from beat %0d, after reference A waited %0d cycles at row %0d beat 0 and the band's output ended %0d cycles into the pause; %s",
           what, halo_position(side), join_beat, cycle - pause_start, band_end / 160, band_out_cycle - pause_start,
           stream_report());
  refa_stop = NEVER;
  vec_hold = NEVER;

  finish_or_stop();
  join_watch = 1'b0;
  read_ring("after the join at frame 3", cleared, status, cleared);
endtask

// JOIN AT REFERENCE A'S SOF
// The edge case runs as four frames, whose fids wrap with the memories, so
// the running indices go on from step to step. Each step comes out of a core
// reset as an edge copy on that side at frame f, and the update that clears
// the flag applies at frame f's vector sof, so the side joins at frame f+1's
// first row. Reference A takes frame f's last beat and waits before frame
// f+1's sof until frame f's output is out. A's sof and the neighbour's first
// beat of frame f+1 are then let go so that the neighbour's sof reaches the
// receive FIFO head offset cycles after A's sof reaches A's queue head, which
// is the cycle in which A's sof transfers at the pins. At offset 0 the block
// therefore takes the neighbour's sof in the cycle in which A takes its own.
// Frame f+2 follows in full, and its sof would restart a block that left the
// join pending. Every step must pass without a restart, a notice or a
// sync_error, with every output beat the case's and the side's halo output
// from frame f+1's first row, sof on its first beat.
localparam int SOF_OFFSET_FIRST = -12;
localparam int SOF_OFFSET_LAST = 12;
localparam int HALO_HEAD_EDGES = 1;     // the halo pin register, ahead of the FIFO write
localparam int SOF_SETTLE = 20;

int join_link_cycle = 0;                // cycle in which beat join_halo_beat crossed the link

always_ff @(posedge clk)
  if (join_side == 0 ? hw_in_valid && hw_in_index == join_halo_beat : he_in_valid && he_in_index == join_halo_beat)
    join_link_cycle <= cycle;

function automatic logic halo_rows_equal(input int side, input int first_row, input int second_row);
  automatic logic [84:0] first_beat;
  automatic logic [84:0] second_beat;
  for (int beat = 0; beat < 32; beat++) begin
    first_beat = halo_in_beat(side, first_row * 32 + beat);
    second_beat = halo_in_beat(side, second_row * 32 + beat);
    if (first_beat[80:0] !== second_beat[80:0])
      return 1'b0;
  end
  return 1'b1;
endfunction

// One join at offset from frame f. The ring's chain already holds the edge
// configuration, which the core takes from the shadow as its reset ends.
task automatic join_at_sof(input int side, input int offset, input int frame, input logic [98:0] edge_config,
                           input logic [98:0] cleared);
  automatic string   what = (side == 0) ? "the west neighbour" : "the east neighbour";
  automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
  automatic int      join_beat = (frame + 1) * halo_frame;
  automatic int      lead = offset - HALO_HEAD_EDGES;
  automatic int      measured;
  automatic int      start;

  // edge copy again from frame f
  assert_core();
  u_ring.update();
  u_ring.hold(12);
  if (side == 0)
    west_edge = 1'b1;
  else
    east_edge = 1'b1;
  plan(frame + 3);
  refa_stop = (frame + 1) * ref_frame;
  vec_hold = frame * vec_frame;
  relock();
  if (side == 0) begin
    west_lead = 1;
    west_jump_index = join_beat;
    hw_out_jump_index = join_beat;
  end else begin
    east_lead = 1;
    east_jump_index = join_beat;
    he_out_jump_index = join_beat;
  end
  pulse_jumps(1'b1, 1'b1);
  join_halo_beat = join_beat;
  release_core();
  expect_readies($sformatf("the core reset before offset %0d", offset));
  checking_x = 1'b1;

  // flag cleared at frame f's vector sof
  write_config(cleared);
  if (vec_index > frame * vec_frame)
    fail($sformatf("bench: the vectors passed frame %0d's sof before the update was written; %s", frame,
                   stream_report()));
  vec_hold = NEVER;
  wait_vector_sof(frame);
  if (side == 0) begin
    west_edge = 1'b0;
    hw_out_end = (frame + 3) * halo_frame;
  end else begin
    east_edge = 1'b0;
    he_out_end = (frame + 3) * halo_frame;
  end

  // A held before frame f+1's sof until frame f's output is out
  start = cycle;
  while (refa_index < refa_stop || n_refa_valid || vec_index < (frame + 1) * vec_frame
         || out_index < (frame + 1) * vec_frame) begin
    @(negedge clk);
    if (cycle - start > 4 * STOP_CYCLES)
      fail($sformatf("bench: frame %0d did not end with reference A before beat %0d; %s", frame, refa_stop,
                     stream_report()));
  end
  wait_cycles(SOF_SETTLE);
  if (halo_position(side) != join_beat || (side == 0 ? hw_in_valid : he_in_valid))
    fail($sformatf("bench: %s moved before frame %0d's first beat %0d was let go; %s", what, frame + 1, join_beat,
                   stream_report()));

  // A's sof and the neighbour's sof, offset cycles apart at their heads
  if (lead < 0) begin
    let_halo_go(side, (frame + 3) * halo_frame);
    wait_cycles(-lead);
    refa_stop = NEVER;
  end else begin
    refa_stop = NEVER;
    wait_cycles(lead);
    let_halo_go(side, (frame + 3) * halo_frame);
  end
  start = cycle;
  while (refa_sof_frame != frame + 1 || halo_position(side) <= join_beat || cycle - refa_sof_cycle < 8) begin
    @(negedge clk);
    if (cycle - start > SOF_WAIT)
      fail($sformatf("bench: reference A or %s did not send frame %0d's sof; %s", what, frame + 1,
                     stream_report()));
  end
  measured = join_link_cycle + HALO_HEAD_EDGES - refa_sof_cycle;
  if (measured != offset)
    fail($sformatf("bench: %s's sof reached the halo head %0d cycles after reference A's sof transferred at cycle %0d, not %0d",
                   what, measured, refa_sof_cycle, offset));
  if (side == 0)
    west_lead = 0;
  else
    east_lead = 0;
  $display("offset %0d: reference A's sof of frame %0d transferred at cycle %0d, %s's sof reached the halo head at cycle %0d",
           offset, frame + 1, refa_sof_cycle, what, join_link_cycle + HALO_HEAD_EDGES);

  finish_or_stop();
  read_ring($sformatf("after the join at offset %0d", offset), cleared, status, edge_config);
endtask

task automatic run_edge_join_sof_offsets(input int side);
  automatic logic [98:0] edge_config;
  automatic logic [98:0] cleared;
  automatic string       name = (side == 0) ? "edge_west" : "edge_east";
  automatic logic        rows_differ = 1'b0;
  load_case(name);
  if (frames != 1 || bands != 1 || !case_config[1 + side] || case_config[2 - side])
    fail($sformatf("case %s needs one frame of one band and an edge on that side alone", name));
  repeat_frames(4);
  edge_neighbour(side);

  // The neighbour's halo is the fill of each row, so only rows that differ show where the joined row went.
  for (int row = 0; row + 1 < rows; row++)
    rows_differ |= !halo_rows_equal(side, row, row + 1);
  if (!rows_differ || halo_rows_equal(side, 0, rows - 1))
    fail($sformatf("case %s: the rows of a frame have the same halo, or the first row has the last row's", name));

  edge_config = case_config;
  cleared = case_config;
  cleared[1 + side] = 1'b0;
  check_latency = 1'b1;
  check_order = 1'b1;
  join_side = side;
  u_ring.hold(5);
  ring_rst_n = 1'b1;
  u_ring.hold(4);
  u_ring.write(chain_of(edge_config), 104);

  for (int offset = SOF_OFFSET_FIRST; offset <= SOF_OFFSET_LAST; offset++)
    join_at_sof(side, offset, 3 * (offset - SOF_OFFSET_FIRST), edge_config, cleared);
endtask

// REFERENCE B A FRAME BEHIND AFTER RESET
// Reference A, the vectors and both neighbours start the case's frame at its
// first row with its sof once the readies are up. Reference B starts later
// on the frame before, with fid one less, from its first row or from
// row_start without a sof, and runs on into the case's frame. Its row starts
// of the older frame must be discarded, and B must take the frame's sof, so
// the copy locks on the case's frame without a restart.
localparam int B_BEHIND_CYCLES = 300;

task automatic run_reset_b_behind(input int row_start);
  automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
  automatic int      start;
  load_case("extremes");
  if (frames != 1 || bands != 1 || west_edge || east_edge || 2 * ref_count > REF_DEPTH)
    fail("case extremes needs one frame of one band and a neighbour on each side");

  // The reference memories hold the older frame, then the case's frame.
  for (int i = 0; i < ref_frame; i++) begin
    refa_beats[ref_frame + i] = refa_beats[i];
    refb_beats[ref_frame + i] = refb_beats[i];
    refa_beats[i] = {refa_beats[i][163:162] - 2'd1, refa_beats[i][161:0]};
    refb_beats[i] = {refb_beats[i][163:162] - 2'd1, refb_beats[i][161:0]};
  end
  ref_count = 2 * ref_frame;
  plan(1);
  ref_end = 2 * ref_frame;
  refa_skip = ref_frame;
  refa_stop = 0;
  refb_skip = row_start * 160;
  refb_stop = 0;
  check_latency = 1'b1;

  u_ring.hold(5);
  ring_rst_n = 1'b1;
  u_ring.hold(4);
  write_config(case_config);
  release_core();
  start = cycle;
  while (!(n_refa_ready && n_refb_ready && hw_in_ready && he_in_ready)) begin
    @(negedge clk);
    if (cycle - start > HALO_WAIT)
      fail($sformatf("the readies did not rise after the core reset; %s", stream_report()));
  end
  checking_x = 1'b1;
  refa_stop = NEVER;

  while (refa_sof_frame < 0)
    @(negedge clk);
  wait_cycles(B_BEHIND_CYCLES);
  $display("reference B starts the older frame at row %0d, %0d cycles after reference A's sof; %s", row_start,
           cycle - refa_sof_cycle, stream_report());
  refb_stop = NEVER;
  finish_or_stop();
  read_ring("after reference B's older frame", case_config, status, case_config);
endtask

// DISPATCH
task automatic directed_test(input string name, output bit known);
  known = 1'b1;
  case (name)
    "directed_west_merge": run_west_merge();
`ifdef MBC_R4
    "directed_config_waiting": run_config_waiting();
`endif
    "first_row_halo":      run_first_row_halo();
    "enable_off_halo":     run_enable_off_halo();
    "reset_readies":       run_reset_readies();
    "edge_west_clear_1":   run_edge_clear(0, 1);
    "edge_west_clear_4":   run_edge_clear(0, 4);
    "edge_east_clear_2":   run_edge_clear(1, 2);
    "edge_east_clear_3":   run_edge_clear(1, 3);
    "edge_west_set":       run_edge_set(0);
    "edge_east_set":       run_edge_set(1);
    "edge_west_set_ahead": run_edge_set_ahead(1'b0);
    "edge_west_set_held":  run_edge_set_ahead(1'b1);
    "restart_ref_a":       run_restart(RESTART_REF_A);
    "restart_ref_b":       run_restart(RESTART_REF_B);
    "restart_halo_east":   run_restart(RESTART_EAST);
    "restart_band_west":   run_restart_band(0, 1'b0);
    "restart_band_east":   run_restart_band(1, 1'b0);
    "restart_band_west_late": run_restart_band(0, 1'b1);
    "restart_band_east_late": run_restart_band(1, 1'b1);
    "restart_band_west_reads": run_restart_band(0, 1'b0, "band_ends", 1'b1);
    "restart_band_east_reads": run_restart_band(1, 1'b0, "band_ends", 1'b1);
    "restart_band_west_b_behind": run_restart_band(0, 1'b0, "band_ends", 1'b1, 1'b1);
    "restart_band_west_late_reads": run_restart_band(0, 1'b1, "band_ends");
    "restart_band_east_late_reads": run_restart_band(1, 1'b1, "band_ends");
    "edge_west_join_early": run_edge_join(0, 1'b1);
    "edge_east_join_early": run_edge_join(1, 1'b1);
    "edge_west_join_next": run_edge_join(0, 1'b0);
    "edge_east_join_next": run_edge_join(1, 1'b0);
    "edge_west_join_stale": run_edge_join_stale(0);
    "edge_east_join_stale": run_edge_join_stale(1);
    "edge_west_join_ahead": run_edge_join_ahead(0);
    "edge_east_join_ahead": run_edge_join_ahead(1);
    "edge_west_join_band_pause": run_edge_join_band_pause(0, JOIN_HALO_FIRST);
    "edge_east_join_band_pause": run_edge_join_band_pause(1, JOIN_HALO_FIRST);
    "edge_west_join_band_pause_late": run_edge_join_band_pause(0, JOIN_HALO_IN_PAUSE);
    "edge_east_join_band_pause_late": run_edge_join_band_pause(1, JOIN_HALO_IN_PAUSE);
    "edge_west_join_band_pause_ready": run_edge_join_band_pause(0, JOIN_VECTORS_ON_READY);
    "edge_east_join_band_pause_ready": run_edge_join_band_pause(1, JOIN_VECTORS_ON_READY);
    "edge_west_join_sof_offsets": run_edge_join_sof_offsets(0);
    "edge_east_join_sof_offsets": run_edge_join_sof_offsets(1);
    "reset_b_behind":      run_reset_b_behind(0);
    "reset_b_behind_row_3": run_reset_b_behind(3);
    "restart_band_west_held": run_restart_band(0, 1'b0, "band_frames", 1'b1);
    "restart_band_east_held": run_restart_band(1, 1'b0, "band_frames", 1'b1);
    "notice_newer_west":   run_notice(0, 1'b1);
    "notice_newer_east":   run_notice(1, 1'b1);
    "notice_older_west":   run_notice(0, 1'b0);
    "notice_older_east":   run_notice(1, 1'b0);
    default:               known = 1'b0;
  endcase
endtask
