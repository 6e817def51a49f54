// Stripe writer that packs both references and their halos into the line buffers.
module mbc_writer #(
  parameter int REACH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cfg_enable,
  input  logic         cfg_edge_west,
  input  logic         cfg_edge_east,
  input  logic [159:0] refa_data,
  input  logic         refa_sof,
  input  logic         refa_sol,
  input  logic [1:0]   refa_fid,
  input  logic         refa_valid,
  output logic         refa_ready,
  input  logic [159:0] refb_data,
  input  logic         refb_sof,
  input  logic         refb_sol,
  input  logic [1:0]   refb_fid,
  input  logic         refb_valid,
  output logic         refb_ready,
  input  logic [79:0]  west_in_data,
  input  logic         west_in_ref,
  input  logic         west_in_sof,
  input  logic         west_in_sol,
  input  logic [1:0]   west_in_fid,
  input  logic         west_in_valid,
  output logic         west_in_ready,
  input  logic [79:0]  east_in_data,
  input  logic         east_in_ref,
  input  logic         east_in_sof,
  input  logic         east_in_sol,
  input  logic [1:0]   east_in_fid,
  input  logic         east_in_valid,
  output logic         east_in_ready,
  output logic [79:0]  west_out_data,
  output logic         west_out_ref,
  output logic         west_out_sof,
  output logic         west_out_sol,
  output logic [1:0]   west_out_fid,
  output logic         west_out_valid,
  input  logic         west_out_ready,
  output logic [79:0]  east_out_data,
  output logic         east_out_ref,
  output logic         east_out_sof,
  output logic         east_out_sol,
  output logic [1:0]   east_out_fid,
  output logic         east_out_valid,
  input  logic         east_out_ready,
  output logic         a_write_valid,
  input  logic         a_write_ready,
  output logic [3:0]   a_write_slot,
  output logic [6:0]   a_write_word,
  output logic [239:0] a_write_data,
  output logic         b_write_valid,
  input  logic         b_write_ready,
  output logic [3:0]   b_write_slot,
  output logic [6:0]   b_write_word,
  output logic [239:0] b_write_data,
  output logic [5:0]   complete_a,
  output logic [5:0]   complete_b,
  input  logic [5:0]   released,
  output logic [1:0]   frame_fid,
  output logic         frame_run,
  output logic         flush,
  output logic [5:0]   flush_row,
  output logic [3:0]   flush_slot,
  input  logic         sched_idle,
  input  logic         vec_run,
  output logic         frame_locked,
  output logic         sync_error,
  output logic         restart_seen
);

  localparam int SLOTS = 2 * REACH + 2;
  localparam int BAND = 8 + 2 * REACH;

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  // Part tags of a written word, one done counter each
  localparam int OWN = 0;
  localparam int WEST = 1;
  localparam int EAST = 2;
  localparam int MERGE = 3;

  function automatic logic writable(input logic [5:0] row, input logic [5:0] released_rows);
    logic [5:0] distance;
    distance = row - released_rows;
    return distance < 6'(SLOTS);
  endfunction

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return slot == 4'(SLOTS - 1) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [3:0] next_band_row(input logic [3:0] band_row);
    return band_row == 4'(BAND - 1) ? 4'd0 : band_row + 4'd1;
  endfunction

  // PORT ARRAYS
  // Index 0 is reference A or the west side, index 1 reference B or the east side.
  logic [1:0]         edge_side;
  logic [1:0][159:0]  ref_data;
  logic [1:0]         ref_sof;
  logic [1:0]         ref_sol;
  logic [1:0][1:0]    ref_fid;
  logic [1:0]         ref_valid;
  logic [1:0]         ref_ready_q;
  logic [1:0][79:0]   side_data;
  logic [1:0]         side_ref;
  logic [1:0]         side_sof;
  logic [1:0]         side_sol;
  logic [1:0][1:0]    side_fid;
  logic [1:0]         side_valid;
  logic [1:0]         side_pop;
  logic [1:0]         write_ready;

  assign edge_side = {cfg_edge_east, cfg_edge_west};
  assign ref_data = {refb_data, refa_data};
  assign ref_sof = {refb_sof, refa_sof};
  assign ref_sol = {refb_sol, refa_sol};
  assign ref_fid = {refb_fid, refa_fid};
  assign ref_valid = {refb_valid, refa_valid};
  assign refa_ready = ref_ready_q[0];
  assign refb_ready = ref_ready_q[1];
  assign side_data = {east_in_data, west_in_data};
  assign side_ref = {east_in_ref, west_in_ref};
  assign side_sof = {east_in_sof, west_in_sof};
  assign side_sol = {east_in_sol, west_in_sol};
  assign side_fid = {east_in_fid, west_in_fid};
  assign side_valid = {east_in_valid, west_in_valid};
  assign west_in_ready = rst_n && side_pop[0];
  assign east_in_ready = rst_n && side_pop[1];
  assign write_ready = {b_write_ready, a_write_ready};

  // INPUT QUEUES
  // A head and a skid entry per reference, so the registered ready still allows one beat
  // per cycle. The head is always the same register, to keep the frame lock decisions short.
  logic [1:0][163:0] queue_head;
  logic [1:0][1:0]   queue_count;
  logic [1:0][1:0]   queue_next_count;
  logic [1:0]        queue_push;
  logic [1:0]        queue_head_load;
  logic [1:0]        queue_skid_load;
  logic [1:0]        own_pop;

  for (genvar r = 0; r < 2; r++) begin : g_queue
    logic         head_clk;
    logic         skid_clk;
    logic [163:0] head;
    logic [163:0] skid;
    logic [163:0] beat;

    assign beat = {ref_fid[r], ref_sol[r], ref_sof[r], ref_data[r]};
    assign queue_push[r] = ref_valid[r] && ref_ready_q[r];
    assign queue_next_count[r] = queue_count[r] + 2'(queue_push[r]) - 2'(own_pop[r]);
    assign queue_head_load[r] = (queue_push[r] && (queue_count[r] == 2'd0 || own_pop[r]))
                                || (own_pop[r] && queue_count[r] == 2'd2);
    assign queue_skid_load[r] = queue_push[r] && queue_count[r] == 2'd1 && !own_pop[r];

    mbc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (queue_head_load[r]),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    mbc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (queue_skid_load[r]),
      .test_enable (test_mode),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= queue_count[r] == 2'd2 ? skid : beat;
    end

    always_ff @(posedge skid_clk) begin
      skid <= beat;
    end

    assign queue_head[r] = head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      ref_ready_q <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        queue_count[r] <= queue_next_count[r];
        ref_ready_q[r] <= cfg_enable && queue_next_count[r] <= 2'd1;
      end
    end
  end

  // STATE
  logic [3:0][1:0]  stream_state;       // refa, refb, west, east
  logic [3:0][1:0]  stream_frame;
  logic [3:0][3:0]  stream_band_row;
  logic [1:0]       target;
  logic             target_valid;
  logic             stopping;
  logic [1:0]       stop_wait;
  logic [1:0]       causer;
  logic             causer_valid;       // a stream carries over into the new frame
  logic             rebase;             // the causer keeps its rows, the frame starts at base_row
  logic [5:0]       base_row;
  logic [3:0]       base_slot;
  logic [1:0]       new_target;
  logic             flush_q;
  logic             fresh;              // no lock since the core reset
  logic [1:0]       edge_q;             // edge flags of the previous cycle
  logic [5:0]       frame_row;          // row and slot at which reference A began its frame
  logic [3:0]       frame_slot;
  logic [5:0]       frame_rows;         // rows that A finished since its sof, up to 63
  logic             frame_end;          // reference A took its frame's last beat
  logic [1:0]       pending;            // [side] next frame taken before reference A reached its row
  logic [1:0][5:0]  pending_row;
  logic [1:0][3:0]  pending_slot;
  logic [1:0][1:0]  pending_fid;
  logic [1:0]       west_words_done;    // the next west fill owes only the merge half
  logic [1:0]       join_start;         // edge flag cleared while the frame runs
  logic [1:0]       joining;            // [side] filled until the next frame, then joined
  logic [1:0][1:0]  join_fid;
  logic [1:0][1:0]  ref_joined;         // [side][reference] began the joined frame
  logic [1:0][1:0]  fill_side;          // [side][reference] fills that side for this beat
  logic [1:0]       notice_due;
  logic             west_cover;         // edge_west set
  logic [1:0]       own_fill;           // own beat 0 of a row that the west fill covers
  logic [1:0]       halo_at_last;       // the west halo waits on this reference's merge half

  logic [1:0][7:0]  own_beat;
  logic [1:0][1:0]  own_phase;
  logic [1:0][6:0]  own_word;
  logic [1:0][5:0]  own_row;
  logic [1:0]       own_room;           // own_row may be written
  logic [1:0][3:0]  own_slot;
  logic             first_row;          // row of reference A in progress opened a frame
  logic [1:0][159:0] own_acc;

  logic [1:0][4:0]  side_count;
  logic [1:0][1:0]  side_phase;
  logic [1:0][2:0]  side_word;
  logic [1:0][5:0]  side_row;
  logic [1:0]       side_room;
  logic [1:0][3:0]  side_slot;
  logic [1:0][159:0] side_acc;

  logic [1:0]       merge_own_full;
  logic [1:0]       merge_halo_full;
  logic [1:0][3:0]  merge_slot;
  logic [1:0][159:0] merge_own;
  logic [1:0][79:0] merge_halo;

  logic [1:0][1:0]       fill_busy;     // [side][reference]
  logic [1:0][1:0][2:0]  fill_count;
  logic [1:0][1:0][3:0]  fill_slot;
  logic [1:0][1:0][39:0] fill_pair;

  logic [1:0]       link_ready_q;
  logic [1:0]       link_turn;
  logic [1:0][2:0]  link_beats;
  logic [1:0][1:0]  stage_halves;
  logic [1:0][159:0] stage_data;
  logic [1:0]       stage_sof;
  logic [1:0]       stage_sol;
  logic [1:0]       stage_ref;
  logic [1:0][1:0]  stage_fid;
  logic [1:0]       out_valid_q;
  logic [1:0][84:0] out_beat;

  logic [1:0]       write_valid_q;
  logic [1:0][3:0]  write_slot_q;
  logic [1:0][6:0]  write_word_q;
  logic [1:0][239:0] write_data_q;
  logic [1:0][3:0]  write_last_q;
  logic [1:0][3:0][5:0] part_done;
  logic [1:0][5:0]  complete;

  // STREAM HEADS
  logic [1:0][159:0] own_data;
  logic [1:0]        own_sof;
  logic [1:0]        own_sol;
  logic [1:0][1:0]   own_fid;
  logic [1:0]        own_valid;
  logic [3:0]        stream_valid;
  logic [3:0]        stream_sof;
  logic [3:0][1:0]   stream_fid;
  logic [3:0]        stream_ignored;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      own_data[r] = queue_head[r][159:0];
      own_sof[r] = queue_head[r][160];
      own_sol[r] = queue_head[r][161];
      own_fid[r] = queue_head[r][163:162];
      own_valid[r] = queue_count[r] != 2'd0;
    end
    stream_valid = {side_valid, own_valid};
    stream_sof = {side_sof & side_sol, own_sof};
    stream_fid = {side_fid, own_fid};
    // A side stays ignored for one cycle after its edge flag clears, while its counters join
    stream_ignored = {edge_side | edge_q, 2'b00};
  end

  // FRAME LOCK JUDGE
  logic [3:0] discard;
  logic [3:0] match;
  logic [3:0] claim;
  logic [3:0] jump;                     // a running stream that restarts the block
  logic [3:0] stream_misplaced;         // a sof here is not the first beat of a band
  logic [1:0] own_misplaced;
  logic [1:0] side_misplaced;
  logic [1:0] side_notice;              // a restart notice at the halo head
  logic [1:0] notice_claim;
  logic [1:0] next_frame;               // a halo sof that opens the next frame at a band start
  logic [1:0] defer;                    // that frame is taken before reference A reaches its row
  logic [1:0] join_head;                // the neighbour's sof of the joined frame at the halo head
  logic [1:0] join_match;
  logic [1:0] late_jump;
  logic       abandon;
  logic [1:0] current;                  // the frame that reference A runs

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      own_misplaced[r] = own_beat[r] != 8'd0 || stream_band_row[r] != 4'd0;
      side_misplaced[r] = side_count[r] != 5'd0 || stream_band_row[r + 2] != 4'd0;
      side_notice[r] = side_valid[r] && side_sof[r] && !side_sol[r];
    end
    current = stream_state[0] == RUN ? stream_frame[0] : target;
  end

  assign stream_misplaced = {side_misplaced, own_misplaced};
  logic       pick_valid;
  logic [1:0] pick;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic       waiting;
      logic       running;
      logic [1:0] ahead;
      logic [1:0] step;
      waiting = stream_state[s] == WAIT && !stopping && stream_valid[s] && !stream_ignored[s];
      running = stream_state[s] == RUN && !stopping && stream_valid[s] && !stream_ignored[s];
      ahead = stream_fid[s] - target;
      step = stream_fid[s] - stream_frame[s];
      discard[s] = waiting && (!stream_sof[s] || (target_valid && ahead == 2'd3));
      match[s] = waiting && stream_sof[s] && target_valid && ahead == 2'd0;
      // The first sof of any stream sets the target. A running stream restarts the block on a
      // newer sof in mid-band, which is how a neighbour's restart reaches a copy that already
      // runs.
      jump[s] = running && stream_sof[s] && stream_misplaced[s] && (step == 2'd1 || step == 2'd2);
      claim[s] = (waiting && stream_sof[s] && (!target_valid || ahead == 2'd1 || ahead == 2'd2)) || jump[s];
    end

    // A halo sof at a band start belongs to the row at which reference A starts the same frame.
    // Where A has not reached that row yet, the halo goes on and A decides there.
    for (int e = 0; e < 2; e++) begin
      logic       running;
      logic       notice_live;
      logic [5:0] row_gap;
      logic       a_begun;
      logic       a_agrees;
      logic       a_head;
      logic       a_head_agrees;
      logic [1:0] notice_ahead;
      running = stream_state[e + 2] == RUN && !stopping && side_valid[e] && !stream_ignored[e + 2];
      row_gap = own_row[0] - side_row[e];
      a_begun = (row_gap != 6'd0 && !row_gap[5]) || (row_gap == 6'd0 && own_beat[0] != 8'd0);
      a_agrees = frame_rows == row_gap;
      a_head = own_valid[0] && row_gap == 6'd0 && own_beat[0] == 8'd0;
      a_head_agrees = own_sof[0];
      next_frame[e] = running && stream_sof[e + 2] && !side_misplaced[e]
                      && side_fid[e] - stream_frame[e + 2] == 2'd1;
      defer[e] = next_frame[e] && !a_begun && !a_head;
      if (next_frame[e] && (a_begun ? !a_agrees : (a_head && !a_head_agrees))) begin
        jump[e + 2] = 1'b1;
        claim[e + 2] = 1'b1;
      end

      // A joining side holds the neighbour's first row of the next frame until reference A has
      // taken that frame's sof, or the last beat of the frame before, whose fid names the next
      // frame. A fetch unit that serves copies in turn sends the neighbour's row only after
      // that beat, so the row is then taken for A's next one.
      join_head[e] = joining[e] && stream_state[e + 2] == WAIT && !stopping && !stream_ignored[e + 2]
                     && side_valid[e] && stream_sof[e + 2] && side_fid[e] == join_fid[e];
      join_match[e] = join_head[e] && (stream_frame[0] == join_fid[e] || frame_end);
      if (joining[e]) begin
        claim[e + 2] = 1'b0;
        match[e + 2] = 1'b0;
        discard[e + 2] = stream_state[e + 2] == WAIT && !stopping && side_valid[e] && !stream_ignored[e + 2]
                         && !join_head[e] && !side_notice[e];
      end

      // Notices are dropped by every stream that takes beats, and restart the block when newer
      notice_live = side_notice[e] && !stopping && !stream_ignored[e + 2] && stream_state[e + 2] != START;
      notice_ahead = side_fid[e] - current;
      if (notice_live)
        discard[e + 2] = 1'b1;
      notice_claim[e] = notice_live && (!target_valid || notice_ahead == 2'd1 || notice_ahead == 2'd2);

      late_jump[e] = pending[e] && !stopping && own_valid[0] && own_beat[0] == 8'd0 && stream_state[0] == RUN
                     && ((own_row[0] == pending_row[e]) != own_sof[0]);
    end

    // After a core reset, a waiting reference whose row start names the target has missed the
    // target's sof, which happens when a shared reset splits the target's first row.
    abandon = 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (fresh && target_valid && !stopping && stream_state[r] == WAIT && own_valid[r] && own_sol[r]
          && !own_sof[r] && own_fid[r] == target)
        abandon = 1'b1;
    end

    pick_valid = |claim || |late_jump || (target_valid && |notice_claim) || abandon;
    pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (claim[s])
        pick = 2'(s);
    end
  end

  // OWN STREAMS
  logic [1:0] own_active;
  logic [1:0] own_first;
  logic [1:0] own_last;
  logic [1:0] own_emit;
  logic [1:0][1:0] own_feeds;           // [reference][side]
  logic [1:0] own_go;
  logic [1:0] own_request;
  logic [1:0] own_grant;
  logic [1:0] own_take;
  logic [1:0] own_error;
  logic [1:0] stage_free;
  logic [1:0][239:0] own_word_data;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      stage_free[e] = !notice_due[e]
                      && (stage_halves[e] == 2'd0 || (stage_halves[e] == 2'd1 && link_ready_q[e]));
    end
    for (int r = 0; r < 2; r++) begin
      logic link_ok;
      logic merge_ok;
      logic fill_ok;
      own_active[r] = own_valid[r] && !stopping && !jump[r] && join_start == 2'b00
                      && !(r == 0 && late_jump != 2'b00)
                      && (stream_state[r] == START || stream_state[r] == RUN);
      own_first[r] = own_beat[r] == 8'd0;
      own_last[r] = own_beat[r] == 8'd159;
      own_emit[r] = own_phase[r] != 2'd1 && !own_first[r];
      // A joining side is filled by each reference until its first row of the joined frame
      for (int e = 0; e < 2; e++) begin
        fill_side[e][r] = edge_side[e] || (joining[e] && !ref_joined[e][r] && !(own_first[r] && own_sof[r]));
      end
      own_feeds[r][0] = !fill_side[0][r] && own_beat[r] < 8'd8;
      own_feeds[r][1] = !fill_side[1][r] && own_beat[r] >= 8'd152;
      link_ok = 1'b1;
      for (int e = 0; e < 2; e++) begin
        if (own_feeds[r][e] && (link_turn[e] != 1'(r) || !stage_free[e]))
          link_ok = 1'b0;
      end
      merge_ok = !merge_own_full[r] && !fill_busy[0][r];
      fill_ok = !fill_busy[1][r];
      own_go[r] = own_active[r] && own_room[r] && link_ok
                  && (!own_first[r] || merge_ok) && (!own_last[r] || fill_ok);
      own_request[r] = own_go[r] && own_emit[r];
      own_error[r] = own_sol[r] != own_first[r]
                     || (own_sof[r] && (!own_first[r] || stream_band_row[r] != 4'd0))
                     || (own_sof[r] && stream_state[r] == RUN && own_fid[r] != stream_frame[r] + 2'd1);
      if (own_phase[r] == 2'd2)
        own_word_data[r] = {own_data[r][79:0], own_acc[r]};
      else
        own_word_data[r] = {own_data[r], own_acc[r][79:0]};
    end
  end

  // HALO INPUT STREAMS
  logic [1:0]       side_active;
  logic [1:0]       side_first;
  logic [1:0]       side_emit;
  logic [1:0]       side_merge;
  logic [1:0]       side_go;
  logic [1:0]       side_hold;          // a joined row's part waits for its reference's last filled row
  logic [1:0][1:0]  side_request;       // [side][reference]
  logic [1:0][1:0]  side_grant;
  logic [1:0]       side_take;
  logic [1:0]       side_error;
  logic [1:0][239:0] side_word_data;
  logic [1:0][6:0]  side_word_index;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic       last_beat;
      logic [1:0] stream;
      stream = 2'(e + 2);
      last_beat = side_count[e][3:0] == 4'd15;
      // The filled rows and the joined rows of a reference count in row order
      if (e == 0)
        side_hold[e] = own_row[side_ref[e]] + 6'(own_beat[side_ref[e]] != 8'd0) != side_row[e];
      else
        side_hold[e] = own_row[side_ref[e]] != side_row[e] || own_beat[side_ref[e]] != 8'd0;
      side_hold[e] = side_hold[e] && joining[e] && !ref_joined[e][side_ref[e]];
      side_active[e] = side_valid[e] && !side_notice[e] && !stopping && !edge_side[e] && !jump[stream]
                       && !side_hold[e] && (stream_state[stream] == START || stream_state[stream] == RUN);
      side_first[e] = side_count[e] == 5'd0;
      side_emit[e] = side_phase[e] == 2'd2 || (e == 1 && last_beat);
      side_merge[e] = e == 0 && last_beat;
      side_go[e] = side_active[e] && side_room[e] && (!side_merge[e] || !merge_halo_full[side_ref[e]]);
      for (int r = 0; r < 2; r++) begin
        side_request[e][r] = side_go[e] && side_emit[e] && side_ref[e] == 1'(r);
      end
      side_error[e] = side_sol[e] != side_first[e]
                      || (side_sof[e] && (!side_first[e] || stream_band_row[stream] != 4'd0))
                      || (side_sof[e] && stream_state[stream] == RUN && side_fid[e] != stream_frame[stream] + 2'd1);
      if (last_beat)
        side_word_data[e] = {160'd0, side_data[e]};
      else
        side_word_data[e] = {side_data[e], side_acc[e]};
      side_word_index[e] = (e == 1 ? 7'd112 : 7'd0) + 7'(side_word[e]);
    end
  end

  // EDGE FILL WORDS
  logic [1:0][1:0][239:0] fill_word_data;
  logic [1:0][1:0][6:0]   fill_word_index;
  logic [1:0][1:0]        fill_last;
  logic [1:0][39:0]       west_fill_pair;
  logic [1:0][39:0]       east_fill_pair;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      // Luma of the outer column, chroma of the outer column with the same parity
      west_fill_pair[r] = {own_data[r][39:30], own_data[r][9:0], own_data[r][19:0]};
      east_fill_pair[r] = {own_data[r][159:140], own_data[r][139:130], own_data[r][149:140]};
      fill_word_data[0][r] = {6{fill_pair[0][r]}};
      fill_word_index[0][r] = 7'(fill_count[0][r]);
      fill_last[0][r] = fill_count[0][r] == 3'd4;
      if (fill_count[1][r] == 3'd5)
        fill_word_data[1][r] = {160'd0, fill_pair[1][r], fill_pair[1][r]};
      else
        fill_word_data[1][r] = {6{fill_pair[1][r]}};
      fill_word_index[1][r] = 7'd112 + 7'(fill_count[1][r]);
      fill_last[1][r] = fill_count[1][r] == 3'd5;
    end
  end

  // WRITE ARBITER
  // Word 5 first, then the halo sides, then the own stream.
  logic [1:0]        merge_grant;
  logic [1:0][1:0]   fill_grant;        // [side][reference]
  logic [1:0]        write_load;
  logic [1:0]        write_fire;
  logic [1:0][3:0]   load_slot;
  logic [1:0][6:0]   load_word;
  logic [1:0][239:0] load_data;
  logic [1:0][3:0]   load_last;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic free;
      logic merge_request;
      logic [1:0] side_wants;
      free = !write_valid_q[r] || write_ready[r];
      merge_request = merge_own_full[r] && merge_halo_full[r];
      for (int e = 0; e < 2; e++) begin
        side_wants[e] = fill_busy[e][r] || side_request[e][r];
      end
      merge_grant[r] = free && merge_request;
      fill_grant[0][r] = free && !merge_request && fill_busy[0][r];
      side_grant[0][r] = free && !merge_request && !fill_busy[0][r] && side_request[0][r];
      fill_grant[1][r] = free && !merge_request && !side_wants[0] && fill_busy[1][r];
      side_grant[1][r] = free && !merge_request && !side_wants[0] && !fill_busy[1][r] && side_request[1][r];
      own_grant[r] = free && !merge_request && !side_wants[0] && !side_wants[1] && own_request[r];
      write_load[r] = free && (merge_request || (|side_wants) || own_request[r]);
      write_fire[r] = write_valid_q[r] && write_ready[r];

      load_slot[r] = own_slot[r];
      load_word[r] = own_word[r];
      load_data[r] = own_word_data[r];
      load_last[r] = 4'(own_last[r]) << OWN;
      for (int e = 1; e >= 0; e--) begin
        if (side_wants[e]) begin
          if (fill_busy[e][r]) begin
            load_slot[r] = fill_slot[e][r];
            load_word[r] = fill_word_index[e][r];
            load_data[r] = fill_word_data[e][r];
            load_last[r] = 4'(fill_last[e][r]) << (e == 0 ? WEST : EAST);
          end else begin
            load_slot[r] = side_slot[e];
            load_word[r] = side_word_index[e];
            load_data[r] = side_word_data[e];
            load_last[r] = 4'(side_word[e] == (e == 0 ? 3'd4 : 3'd5)) << (e == 0 ? WEST : EAST);
          end
        end
      end
      if (merge_request) begin
        load_slot[r] = merge_slot[r];
        load_word[r] = 7'd5;
        load_data[r] = {merge_own[r], merge_halo[r]};
        load_last[r] = 4'b0001 << MERGE;
      end
    end
  end

  // TAKES
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      own_take[r] = own_go[r] && (!own_emit[r] || own_grant[r]);
      own_pop[r] = discard[r] || own_take[r];
    end
    for (int e = 0; e < 2; e++) begin
      side_take[e] = side_go[e] && (!side_emit[e] || side_grant[e][side_ref[e]]);
      side_pop[e] = edge_side[e] || discard[e + 2] || side_take[e];
    end
  end

  // WRITE REGISTERS
  for (genvar r = 0; r < 2; r++) begin : g_write
    logic         data_clk;
    logic [239:0] data;

    mbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load[r]),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= load_data[r];
    end

    assign write_data_q[r] = data;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (write_load[r]) begin
        write_slot_q[r] <= load_slot[r];
        write_word_q[r] <= load_word[r];
        write_last_q[r] <= load_last[r];
      end
    end
  end

  assign a_write_valid = write_valid_q[0];
  assign a_write_slot = write_slot_q[0];
  assign a_write_word = write_word_q[0];
  assign a_write_data = write_data_q[0];
  assign b_write_valid = write_valid_q[1];
  assign b_write_slot = write_slot_q[1];
  assign b_write_word = write_word_q[1];
  assign b_write_data = write_data_q[1];

  // ROW COMPLETION
  // A row is complete once all four parts have passed it.
  logic [1:0] row_done;
  logic [1:0] keep_side;                // the restart carries this halo stream over
  logic [1:0] keep_merge;               // the word 5 slot holds only rows from the base row on
  logic [1:0][5:0] rows_behind;         // rows before the base row that a reference has not begun
  logic [1:0][1:0][5:0] kept_done;      // [side][reference] parts that a carried-over halo has written

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      keep_side[e] = rebase && causer_valid && causer == 2'(e + 2);
    end
    for (int r = 0; r < 2; r++) begin
      rows_behind[r] = base_row - (own_row[r] + 6'(own_beat[r] != 8'd0));
      keep_merge[r] = keep_side[0] && (rows_behind[r] == 6'd0 || rows_behind[r][5]);
    end
    // A carried-over halo stream has written its parts of the rows from the base row up to its
    // position, whatever the rows before held, since a joined side's earlier rows were filled by
    // the references and not all of them may be written yet.
    kept_done[0][0] = side_row[0] + 6'(side_count[0] >= 5'd15);
    kept_done[0][1] = side_row[0] + 6'(side_count[0] == 5'd31);
    kept_done[1][0] = side_row[1] + 6'(side_count[1][4]);
    kept_done[1][1] = side_row[1];
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_done[r] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (part_done[r][k] == complete[r])
          row_done[r] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
      part_done <= '0;
      complete <= '0;
    end else if (flush_q) begin
      write_valid_q <= '0;
      for (int r = 0; r < 2; r++) begin
        complete[r] <= base_row;
        part_done[r][OWN] <= base_row;
        part_done[r][MERGE] <= base_row;
        part_done[r][WEST] <= keep_side[0] ? kept_done[0][r] : base_row;
        part_done[r][EAST] <= keep_side[1] ? kept_done[1][r] : base_row;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (write_load[r])
          write_valid_q[r] <= 1'b1;
        else if (write_fire[r])
          write_valid_q[r] <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (write_fire[r] && write_last_q[r][k])
            part_done[r][k] <= part_done[r][k] + 6'd1;
        end
        if (row_done[r])
          complete[r] <= complete[r] + 6'd1;
      end
    end
  end

  assign complete_a = complete[0];
  assign complete_b = complete[1];

  // ROW ROOM
  // Registered from the row of the next cycle and the current release count. The count only
  // grows, so the one-cycle-old value can only hold a row back.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      own_room <= '0;
      side_room <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        own_room[r] <= writable(own_row[r] + 6'(own_take[r] && own_last[r]), released);
      end
      for (int e = 0; e < 2; e++) begin
        side_room[e] <= writable(side_row[e] + 6'(side_take[e] && side_count[e] == 5'd31), released);
      end
    end
  end

  // OWN STREAM COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_beat <= '0;
      own_phase <= '0;
      own_word <= {2{7'd6}};
      own_row <= '0;
      own_slot <= '0;
      first_row <= 1'b0;
    end else if (flush_q) begin
      own_beat <= '0;
      own_phase <= '0;
      own_word <= {2{7'd6}};
      own_row <= {2{base_row}};
      own_slot <= {2{base_slot}};
      first_row <= 1'b0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (own_take[r]) begin
          if (own_last[r]) begin
            own_beat[r] <= 8'd0;
            own_phase[r] <= 2'd0;
            own_word[r] <= 7'd6;
            own_row[r] <= own_row[r] + 6'd1;
            own_slot[r] <= next_slot(own_slot[r]);
          end else begin
            own_beat[r] <= own_beat[r] + 8'd1;
            own_phase[r] <= own_phase[r] == 2'd2 ? 2'd0 : own_phase[r] + 2'd1;
            if (own_emit[r])
              own_word[r] <= own_word[r] + 7'd1;
          end
          if (r == 0 && own_first[r])
            first_row <= own_sof[r];
        end
      end
    end
  end

  // OWN ACCUMULATORS
  for (genvar r = 0; r < 2; r++) begin : g_own_acc
    logic        low_clk;
    logic        high_clk;
    logic [79:0] low;
    logic [79:0] high;

    mbc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (own_take[r] && own_phase[r] != 2'd0),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    mbc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (own_take[r] && own_phase[r] == 2'd1),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= own_phase[r] == 2'd1 ? own_data[r][79:0] : own_data[r][159:80];
    end

    always_ff @(posedge high_clk) begin
      high <= own_data[r][159:80];
    end

    assign own_acc[r] = {high, low};
  end

  // EDGE SWITCHES
  // A side whose edge flag clears keeps its fill until the frame after the one that reference A
  // runs, and joins at that frame's first row.
  assign join_start = edge_q & ~edge_side & {2{stream_state[0] == RUN}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_q <= '0;
    end else begin
      edge_q <= edge_side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_row <= '0;
      frame_slot <= '0;
      frame_rows <= '1;
    end else if (flush_q) begin
      frame_row <= base_row;
      frame_slot <= base_slot;
      frame_rows <= '1;
    end else if (own_take[0] && own_sof[0]) begin
      frame_row <= own_row[0];
      frame_slot <= own_slot[0];
      frame_rows <= '0;
    end else if (own_take[0] && own_last[0] && frame_rows != '1) begin
      frame_rows <= frame_rows + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_q)
      frame_end <= 1'b0;
    else if (own_take[0])
      frame_end <= own_last[0] && own_fid[0] != stream_frame[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      joining <= '0;
      ref_joined <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (edge_side[e]) begin
          joining[e] <= 1'b0;
        end else if (join_start[e]) begin
          joining[e] <= 1'b1;
          ref_joined[e] <= '0;
        end else if (joining[e] && ref_joined[e] == 2'b11 && stream_state[e + 2] == RUN) begin
          joining[e] <= 1'b0;
        end
        for (int r = 0; r < 2; r++) begin
          if (joining[e] && own_take[r] && own_first[r] && own_sof[r])
            ref_joined[e][r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (join_start[e])
        join_fid[e] <= stream_frame[0] + 2'd1;
    end
  end

  // A next frame taken ahead of reference A is confirmed by A's sof at its row
  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      pending <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (side_take[e] && defer[e]) begin
          pending[e] <= 1'b1;
          pending_row[e] <= side_row[e];
          pending_slot[e] <= side_slot[e];
          pending_fid[e] <= side_fid[e];
        end else if (join_match[e]) begin
          // A sof that A takes in the same cycle confirms the row at once
          pending[e] <= stream_frame[0] != join_fid[e] && !(own_take[0] && own_sof[0]);
          pending_row[e] <= stream_frame[0] == join_fid[e] ? frame_row : own_row[0];
          pending_slot[e] <= stream_frame[0] == join_fid[e] ? frame_slot : own_slot[0];
          pending_fid[e] <= join_fid[e];
        end else if (own_take[0] && own_first[0] && own_sof[0]) begin
          pending[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      west_words_done <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (own_fill[r] || join_start[0])
          west_words_done[r] <= 1'b0;
        else if (west_cover && halo_at_last[r] && !(merge_own_full[r] && !merge_halo_full[r]))
          west_words_done[r] <= 1'b1;
      end
    end
  end

  // HALO INPUT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_count <= '0;
      side_phase <= '0;
      side_word <= '0;
      side_row <= '0;
      side_slot <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (flush_q) begin
          if (!keep_side[e]) begin
            side_count[e] <= '0;
            side_phase[e] <= '0;
            side_word[e] <= '0;
            side_row[e] <= base_row;
            side_slot[e] <= base_slot;
          end
        end else if (join_match[e]) begin
          side_count[e] <= '0;
          side_phase[e] <= '0;
          side_word[e] <= '0;
          if (stream_frame[0] == join_fid[e]) begin
            side_row[e] <= frame_row;
            side_slot[e] <= frame_slot;
          end else begin
            side_row[e] <= own_row[0];
            side_slot[e] <= own_slot[0];
          end
        end else if (side_take[e]) begin
          side_count[e] <= side_count[e] + 5'd1;
          if (side_count[e][3:0] == 4'd15) begin
            side_phase[e] <= 2'd0;
            side_word[e] <= 3'd0;
          end else begin
            side_phase[e] <= side_phase[e] == 2'd2 ? 2'd0 : side_phase[e] + 2'd1;
            if (side_phase[e] == 2'd2)
              side_word[e] <= side_word[e] + 3'd1;
          end
          if (side_count[e] == 5'd31) begin
            side_row[e] <= side_row[e] + 6'd1;
            side_slot[e] <= next_slot(side_slot[e]);
          end
        end
      end
    end
  end

  // HALO ACCUMULATORS
  for (genvar e = 0; e < 2; e++) begin : g_side_acc
    logic        low_clk;
    logic        high_clk;
    logic [79:0] low;
    logic [79:0] high;

    mbc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (side_take[e] && side_phase[e] == 2'd0),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    mbc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (side_take[e] && side_phase[e] == 2'd1),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= side_data[e];
    end

    always_ff @(posedge high_clk) begin
      high <= side_data[e];
    end

    assign side_acc[e] = {high, low};
  end

  // WORD 5
  logic [1:0] merge_own_load;
  logic [1:0] merge_halo_load;
  logic [1:0] west_fill_load;
  logic [1:0] east_fill_load;
  logic [1:0] cover_fill;               // edge_west set while a merge waits for its halo
  logic [1:0] words_from_halo;
  logic [1:0][39:0] cover_pair;

  assign west_cover = edge_side[0] && !edge_q[0];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic merge_waits;
      merge_waits = merge_own_full[r] && !merge_halo_full[r];
      halo_at_last[r] = side_count[0] == {1'(r), 4'd15};
      cover_pair[r] = {merge_own[r][39:30], merge_own[r][9:0], merge_own[r][19:0]};
      merge_own_load[r] = own_take[r] && own_first[r];
      cover_fill[r] = west_cover && merge_waits;
      words_from_halo[r] = west_words_done[r] || (west_cover && halo_at_last[r] && !merge_waits);
      own_fill[r] = merge_own_load[r] && fill_side[0][r] && !merge_halo_full[r];
      // Words 0 to 4 of a row whose halo delivered them are not written again, so that the
      // part is counted once.
      west_fill_load[r] = (own_fill[r] && !words_from_halo[r]) || (cover_fill[r] && !halo_at_last[r]);
      east_fill_load[r] = own_take[r] && own_last[r] && fill_side[1][r];
      merge_halo_load[r] = own_fill[r] || cover_fill[r]
                           || (side_take[0] && side_merge[0] && side_ref[0] == 1'(r));
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_merge
    logic         own_clk;
    logic         halo_clk;
    logic [159:0] own_part;
    logic [79:0]  halo_part;

    mbc_clock_gate u_own_gate (
      .clk         (clk),
      .enable      (merge_own_load[r]),
      .test_enable (test_mode),
      .gated_clk   (own_clk)
    );

    mbc_clock_gate u_halo_gate (
      .clk         (clk),
      .enable      (merge_halo_load[r]),
      .test_enable (test_mode),
      .gated_clk   (halo_clk)
    );

    always_ff @(posedge own_clk) begin
      own_part <= own_data[r];
    end

    always_ff @(posedge halo_clk) begin
      if (cover_fill[r])
        halo_part <= {2{cover_pair[r]}};
      else if (own_fill[r])
        halo_part <= {2{west_fill_pair[r]}};
      else
        halo_part <= side_data[0];
    end

    assign merge_own[r] = own_part;
    assign merge_halo[r] = halo_part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_own_full <= '0;
      merge_halo_full <= '0;
    end else if (flush_q) begin
      merge_own_full <= '0;
      merge_halo_full <= merge_halo_full & keep_merge;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (merge_own_load[r])
          merge_own_full[r] <= 1'b1;
        else if (merge_grant[r])
          merge_own_full[r] <= 1'b0;
        if (merge_halo_load[r])
          merge_halo_full[r] <= 1'b1;
        else if (merge_grant[r])
          merge_halo_full[r] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (merge_own_load[r])
        merge_slot[r] <= own_slot[r];
    end
  end

  // EDGE FILL
  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      fill_busy <= '0;
      fill_count <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (west_fill_load[r])
          fill_busy[0][r] <= 1'b1;
        else if (fill_grant[0][r]) begin
          fill_count[0][r] <= fill_last[0][r] ? 3'd0 : fill_count[0][r] + 3'd1;
          if (fill_last[0][r])
            fill_busy[0][r] <= 1'b0;
        end
        if (east_fill_load[r])
          fill_busy[1][r] <= 1'b1;
        else if (fill_grant[1][r]) begin
          fill_count[1][r] <= fill_last[1][r] ? 3'd0 : fill_count[1][r] + 3'd1;
          if (fill_last[1][r])
            fill_busy[1][r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (west_fill_load[r]) begin
        fill_pair[0][r] <= cover_fill[r] ? cover_pair[r] : west_fill_pair[r];
        fill_slot[0][r] <= cover_fill[r] ? merge_slot[r] : own_slot[r];
      end
      if (east_fill_load[r]) begin
        fill_pair[1][r] <= east_fill_pair[r];
        fill_slot[1][r] <= own_slot[r];
      end
    end
  end

  // HALO OUTPUT STAGES
  logic [1:0] stage_load;
  logic [1:0] link_send;
  logic [1:0] notice_send;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      stage_load[e] = own_take[link_turn[e]] && own_feeds[link_turn[e]][e];
      link_send[e] = stage_halves[e] != 2'd0 && link_ready_q[e];
      notice_send[e] = notice_due[e] && stage_halves[e] == 2'd0 && link_ready_q[e];
    end
  end

  // RESTART NOTICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_due <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (flush_q)
          notice_due[e] <= !edge_side[e];
        else if (notice_send[e] || edge_side[e])
          notice_due[e] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_stage
    logic         stage_clk;
    logic         out_clk;
    logic [159:0] data;
    logic [79:0]  beat_data;
    logic [4:0]   beat_flags;

    mbc_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[e]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    mbc_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (link_send[e]),
      .test_enable (test_mode),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= own_data[link_turn[e]];
    end

    always_ff @(posedge out_clk) begin
      if (stage_halves[e] == 2'd2)
        beat_data <= stage_data[e][79:0];
      else
        beat_data <= stage_data[e][159:80];
    end

    // The flags have a reset, so that no control pin is unknown before the first beat.
    always_ff @(posedge clk) begin
      if (!rst_n)
        beat_flags <= '0;
      else if (link_send[e]) begin
        if (stage_halves[e] == 2'd2)
          beat_flags <= {stage_fid[e], stage_sol[e], stage_sof[e], stage_ref[e]};
        else
          beat_flags <= {stage_fid[e], 1'b0, 1'b0, stage_ref[e]};
      end else if (notice_send[e]) begin
        beat_flags <= {target, 1'b0, 1'b1, 1'b0};
      end
    end

    assign stage_data[e] = data;
    assign out_beat[e] = {beat_flags, beat_data};
  end

  // Only reference A opens a row on the link
  logic [1:0] link_sol;
  logic [1:0] link_sof;
  logic [1:0][1:0] link_fid;

  always_comb begin
    link_sol[0] = !link_turn[0] && own_first[0];
    link_sof[0] = link_sol[0] && own_sof[0];
    link_sol[1] = !link_turn[1] && own_beat[0] == 8'd152;
    link_sof[1] = link_sol[1] && first_row;
    for (int e = 0; e < 2; e++) begin
      link_fid[e] = own_sof[link_turn[e]] ? own_fid[link_turn[e]] : stream_frame[link_turn[e]];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (stage_load[e]) begin
        stage_ref[e] <= link_turn[e];
        stage_sol[e] <= link_sol[e];
        stage_sof[e] <= link_sof[e];
        stage_fid[e] <= link_fid[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      stage_halves <= '0;
      link_turn <= '0;
      link_beats <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (join_start[e]) begin
          link_turn[e] <= 1'b0;
          link_beats[e] <= '0;
        end
        if (stage_load[e]) begin
          stage_halves[e] <= 2'd2;
          link_beats[e] <= link_beats[e] + 3'd1;
          if (link_beats[e] == 3'd7)
            link_turn[e] <= !link_turn[e];
        end else if (link_send[e]) begin
          stage_halves[e] <= stage_halves[e] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready_q <= '0;
      out_valid_q <= '0;
    end else begin
      link_ready_q <= {east_out_ready, west_out_ready};
      out_valid_q <= link_send | notice_send;
    end
  end

  assign west_out_data = out_beat[0][79:0];
  assign west_out_ref = out_beat[0][80];
  assign west_out_sof = out_beat[0][81];
  assign west_out_sol = out_beat[0][82];
  assign west_out_fid = out_beat[0][84:83];
  assign west_out_valid = out_valid_q[0];
  assign east_out_data = out_beat[1][79:0];
  assign east_out_ref = out_beat[1][80];
  assign east_out_sof = out_beat[1][81];
  assign east_out_sol = out_beat[1][82];
  assign east_out_fid = out_beat[1][84:83];
  assign east_out_valid = out_valid_q[1];

  // FRAME LOCK
  logic [3:0] stream_take;
  logic [3:0] stream_error;
  logic [3:0] stream_row_end;

  always_comb begin
    stream_take = {side_take, own_take};
    stream_error = {side_error, own_error};
    for (int r = 0; r < 2; r++) begin
      stream_row_end[r] = own_last[r];
      stream_row_end[r + 2] = side_count[r] == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_state <= '0;
      stream_band_row <= '0;
      stream_frame <= '0;
      target <= '0;
      target_valid <= 1'b0;
      stopping <= 1'b0;
      stop_wait <= '0;
      flush_q <= 1'b0;
      frame_run <= 1'b0;
      frame_locked <= 1'b0;
      sync_error <= 1'b0;
      restart_seen <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (flush_q) begin
          // A stream carried over by a rebase keeps running in its frame
          if (causer_valid && 2'(s) == causer) begin
            if (!rebase) begin
              stream_state[s] <= START;
              stream_band_row[s] <= 4'd0;
            end
          end else begin
            stream_state[s] <= WAIT;
            stream_band_row[s] <= 4'd0;
          end
        end else if (stream_ignored[s]) begin
          stream_state[s] <= WAIT;
          stream_band_row[s] <= 4'd0;
        end else if (match[s] || (s >= 2 && join_match[s - 2])
                     || (!target_valid && |claim && pick == 2'(s))) begin
          stream_state[s] <= START;
        end else if (stream_take[s]) begin
          stream_state[s] <= RUN;
          if (stream_row_end[s])
            stream_band_row[s] <= next_band_row(stream_band_row[s]);
        end
      end

      for (int s = 0; s < 4; s++) begin
        if (stream_take[s] && stream_sof[s])
          stream_frame[s] <= stream_fid[s];
      end

      // The first sof or notice sets the target
      if (!target_valid && |claim) begin
        target_valid <= 1'b1;
        target <= stream_fid[pick];
      end else if (!target_valid && |notice_claim) begin
        target_valid <= 1'b1;
        target <= notice_claim[0] ? side_fid[0] : side_fid[1];
      end else if (flush_q) begin
        target <= new_target;
      end

      // The scheduler sees frame_run a cycle late, so idle is trusted only after the wait
      if (target_valid && pick_valid)
        stopping <= 1'b1;
      else if (flush_q)
        stopping <= 1'b0;
      if (stopping && stop_wait != 2'd3)
        stop_wait <= stop_wait + 2'd1;
      else if (!stopping)
        stop_wait <= 2'd0;
      // A flush waits for the write registers, so that a word of a carried-over stream is kept
      flush_q <= stopping && !flush_q && stop_wait == 2'd3 && sched_idle
                 && write_valid_q == 2'b00 && write_load == 2'b00;

      frame_run <= !stopping && stream_state[0] == RUN && stream_state[1] == RUN
                   && (edge_side[0] || joining[0] || stream_state[2] == RUN)
                   && (edge_side[1] || joining[1] || stream_state[3] == RUN);
      frame_locked <= frame_run && vec_run;
      sync_error <= |(stream_take & stream_error);
      restart_seen <= target_valid && pick_valid;
    end
  end

  // RESTART CHOICE
  // A sof restarts with its stream as the first, a rebase keeps the halo stream that ran ahead,
  // and a notice or a missed sof restarts with every stream waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      causer_valid <= 1'b0;
      rebase <= 1'b0;
      base_row <= '0;
      base_slot <= '0;
    end else if (pick_valid && target_valid) begin
      rebase <= 1'b0;
      base_row <= '0;
      base_slot <= '0;
      if (|claim) begin
        causer <= pick;
        causer_valid <= 1'b1;
        new_target <= stream_fid[pick];
      end else if (|late_jump) begin
        causer <= late_jump[0] ? 2'd2 : 2'd3;
        causer_valid <= 1'b1;
        rebase <= 1'b1;
        new_target <= late_jump[0] ? pending_fid[0] : pending_fid[1];
        base_row <= late_jump[0] ? pending_row[0] : pending_row[1];
        base_slot <= late_jump[0] ? pending_slot[0] : pending_slot[1];
      end else if (|notice_claim) begin
        causer <= '0;
        causer_valid <= 1'b0;
        new_target <= notice_claim[0] ? side_fid[0] : side_fid[1];
      end else begin
        causer <= '0;
        causer_valid <= 1'b0;
        new_target <= target + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh <= 1'b1;
    else if (frame_run || flush_q)
      fresh <= 1'b0;
  end

  assign frame_fid = target;
  assign flush = flush_q;
  assign flush_row = base_row;
  assign flush_slot = base_slot;

endmodule
