// The block and a mutated copy on the same inputs, every output compared in every cycle.
`ifndef MUTANT
`define MUTANT p95
`endif
`define MUTANT_TOP(name) name``_mbc_r4

module mbc_lockstep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROW_BEATS = 160;
  localparam int BAND_ROWS = 16;
  localparam int FRAME_BEATS = ROW_BEATS * BAND_ROWS;
  localparam int HALO_ROW = 32;
  localparam int HALO_FRAME = HALO_ROW * BAND_ROWS;
  localparam int VEC_FRAME = 2560;
  localparam int REPORTED = 6;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;
  always @(posedge clk) cycle <= cycle + 1;

  // RUN OPTIONS
  int seed = 1;
  int frames = 3;
  int edge_start = 0;          // working edges after bring-up, bit 0 west and bit 1 east
  int edge_later = 0;          // edges of the update sent during frame edge_frame - 1
  int edge_frame = 0;          // 0 for no second update
  int west_from = 0;           // frame of the west neighbour's first beat
  int east_from = 0;
  int early_east = 0;          // cycles by which the first east beat after an edge fall is early, 2 or 3
  int hold_b = 0;              // longest hold of reference B before a band's first row, exact with west_hold_row
  int halo_burst = 0;          // neighbours pause for up to 400 cycles instead of 40
  int west_hold_row = -1;      // the west neighbour waits before this row of every frame
  int west_hold = 0;           // for this many cycles
  int east_hold = 0;           // the east neighbour waits this long before every frame
  int max_cycles = 400000;

  // INPUTS
  logic [159:0] refa_data, refb_data;
  logic         refa_sof, refa_sol, refa_valid, refb_sof, refb_sol, refb_valid;
  logic [1:0]   refa_fid, refb_fid;
  logic [10:0]  vec_mvx, vec_mvy;
  logic [7:0]   vec_conf;
  logic [79:0]  vec_pix;
  logic         vec_sof, vec_sol, vec_valid;
  logic [1:0]   vec_fid;
  logic         s_ready, hw_out_ready, he_out_ready;
  logic [79:0]  hw_data, he_data;
  logic         hw_ref, hw_sof, hw_sol, hw_valid, he_ref, he_sof, he_sol, he_valid;
  logic [1:0]   hw_fid, he_fid;
  logic         ring_in_data, ring_in_shift, ring_in_update;

  // OUTPUTS
  // Index 0 is the block, index 1 the mutated copy.
  logic        refa_ready [2], refb_ready [2], vec_ready [2];
  logic [79:0] s_pix [2];
  logic        s_sof [2], s_sol [2], s_valid [2];
  logic [1:0]  s_fid [2];
  logic [15:0] scan_out [2];
  logic        hw_in_ready [2], he_in_ready [2];
  logic [79:0] hw_out_data [2], he_out_data [2];
  logic        hw_out_ref [2], hw_out_sof [2], hw_out_sol [2], hw_out_valid [2];
  logic        he_out_ref [2], he_out_sof [2], he_out_sol [2], he_out_valid [2];
  logic [1:0]  hw_out_fid [2], he_out_fid [2];
  logic        ring_out_data [2], ring_out_shift [2], ring_out_update [2];

`define LOCKSTEP_PORTS(i) \
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), \
    .n_refa_data(refa_data), .n_refa_sof(refa_sof), .n_refa_sol(refa_sol), .n_refa_fid(refa_fid), \
    .n_refa_valid(refa_valid), .n_refa_ready(refa_ready[i]), \
    .n_refb_data(refb_data), .n_refb_sof(refb_sof), .n_refb_sol(refb_sol), .n_refb_fid(refb_fid), \
    .n_refb_valid(refb_valid), .n_refb_ready(refb_ready[i]), \
    .n_vec_mvx(vec_mvx), .n_vec_mvy(vec_mvy), .n_vec_conf(vec_conf), .n_vec_pix(vec_pix), \
    .n_vec_sof(vec_sof), .n_vec_sol(vec_sol), .n_vec_fid(vec_fid), .n_vec_valid(vec_valid), \
    .n_vec_ready(vec_ready[i]), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), \
    .s_pix(s_pix[i]), .s_sof(s_sof[i]), .s_sol(s_sol[i]), .s_fid(s_fid[i]), .s_valid(s_valid[i]), \
    .s_ready(s_ready), .scan_out(scan_out[i]), \
    .hw_in_data(hw_data), .hw_in_ref(hw_ref), .hw_in_sof(hw_sof), .hw_in_sol(hw_sol), .hw_in_fid(hw_fid), \
    .hw_in_valid(hw_valid), .hw_in_ready(hw_in_ready[i]), \
    .hw_out_data(hw_out_data[i]), .hw_out_ref(hw_out_ref[i]), .hw_out_sof(hw_out_sof[i]), \
    .hw_out_sol(hw_out_sol[i]), .hw_out_fid(hw_out_fid[i]), .hw_out_valid(hw_out_valid[i]), \
    .hw_out_ready(hw_out_ready), \
    .ring_in_data(ring_in_data), .ring_in_shift(ring_in_shift), .ring_in_update(ring_in_update), \
    .he_in_data(he_data), .he_in_ref(he_ref), .he_in_sof(he_sof), .he_in_sol(he_sol), .he_in_fid(he_fid), \
    .he_in_valid(he_valid), .he_in_ready(he_in_ready[i]), \
    .he_out_data(he_out_data[i]), .he_out_ref(he_out_ref[i]), .he_out_sof(he_out_sof[i]), \
    .he_out_sol(he_out_sol[i]), .he_out_fid(he_out_fid[i]), .he_out_valid(he_out_valid[i]), \
    .he_out_ready(he_out_ready), \
    .ring_out_data(ring_out_data[i]), .ring_out_shift(ring_out_shift[i]), .ring_out_update(ring_out_update[i])

  mbc_r4 u_original (`LOCKSTEP_PORTS(0));
  `MUTANT_TOP(`MUTANT) u_mutant (`LOCKSTEP_PORTS(1));

  mbc_tb_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data[0]),
    .ring_out_shift  (ring_out_shift[0]),
    .ring_out_update (ring_out_update[0])
  );

  // COMPARISON
  function automatic logic [1023:0] outputs(input int i);
    return {refa_ready[i], refb_ready[i], vec_ready[i], s_pix[i], s_sof[i], s_sol[i], s_fid[i], s_valid[i],
            scan_out[i], hw_in_ready[i], he_in_ready[i],
            hw_out_data[i], hw_out_ref[i], hw_out_sof[i], hw_out_sol[i], hw_out_fid[i], hw_out_valid[i],
            he_out_data[i], he_out_ref[i], he_out_sof[i], he_out_sol[i], he_out_fid[i], he_out_valid[i],
            ring_out_data[i], ring_out_shift[i], ring_out_update[i]};
  endfunction

  int differing = 0;
  int first_difference = -1;
  int complete_apart = 0;      // cycles in which the two copies' reference B counts differ

  always @(negedge clk) begin
    if (u_original.u_mbc.u_writer.complete[1] != u_mutant.u_mbc.u_writer.complete[1])
      complete_apart++;
    if (rst_n && outputs(0) !== outputs(1)) begin
      if (first_difference < 0)
        first_difference = cycle;
      differing++;
      if (differing <= REPORTED)
        $display("difference at cycle %0d: refa_ready %b/%b refb_ready %b/%b vec_ready %b/%b s_valid %b/%b s_pix %h/%h hw_in_ready %b/%b he_in_ready %b/%b hw_out_valid %b/%b he_out_valid %b/%b",
                 cycle, refa_ready[0], refa_ready[1], refb_ready[0], refb_ready[1], vec_ready[0], vec_ready[1],
                 s_valid[0], s_valid[1], s_pix[0], s_pix[1], hw_in_ready[0], hw_in_ready[1],
                 he_in_ready[0], he_in_ready[1], hw_out_valid[0], hw_out_valid[1], he_out_valid[0], he_out_valid[1]);
    end
    if (u_original.u_mbc.u_writer.flush_q || u_mutant.u_mbc.u_writer.flush_q)
      $display("restart flush at cycle %0d: block %b, mutated copy %b", cycle,
               u_original.u_mbc.u_writer.flush_q, u_mutant.u_mbc.u_writer.flush_q);
  end

  // RANDOM
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // NORTH SOURCES
  // Each waits on its own ready, and the references pause only before the
  // first beat of a row, which the source rule allows.
  logic started = 1'b0;
  int   refa_at = 0, refb_at = 0, vec_at = 0;
  int   refa_pause = 0, refb_pause = 0, vec_pause = 0;
  int   refb_held_at = -1;
  logic refa_fire = 1'b0, refb_fire = 1'b0, vec_fire = 1'b0;

  function automatic logic [159:0] reference_word(input int reference, input int index);
    return {5{32'(index * 2654435761 + reference * 40503 + seed)}};
  endfunction

  always @(posedge clk) begin
    refa_fire <= rst_n && refa_valid && refa_ready[0];
    refb_fire <= rst_n && refb_valid && refb_ready[0];
    vec_fire <= rst_n && vec_valid && vec_ready[0];
  end

  always @(negedge clk) begin
    automatic int unsigned r = next_random();

    if (refa_fire)
      refa_at++;
    if (refb_fire)
      refb_at++;
    if (!refa_valid || refa_fire) begin
      if (refa_pause > 0)
        refa_pause--;
      else if (refa_at % ROW_BEATS == 0 && r[3:0] == 0)
        refa_pause = int'(r[11:4]);
    end
    if (!refb_valid || refb_fire) begin
      if (refb_pause > 0)
        refb_pause--;
      else if (west_hold_row >= 0 && refb_at % FRAME_BEATS == 0 && refb_at != refb_held_at) begin
        refb_pause = hold_b;
        refb_held_at = refb_at;
      end else if (refb_at % ROW_BEATS == 0 && r[15:12] == 0)
        refb_pause = (hold_b > 0 && refb_at % FRAME_BEATS == 0) ? int'(r[27:16]) % hold_b : int'(r[23:16]);
    end
    refa_valid = rst_n && started && refa_pause == 0 && refa_at < frames * FRAME_BEATS;
    refa_data = reference_word(0, refa_at);
    refa_sof = refa_at % FRAME_BEATS == 0;
    refa_sol = refa_at % ROW_BEATS == 0;
    refa_fid = 2'(refa_at / FRAME_BEATS);
    refb_valid = rst_n && started && refb_pause == 0 && refb_at < frames * FRAME_BEATS;
    refb_data = reference_word(1, refb_at);
    refb_sof = refb_at % FRAME_BEATS == 0;
    refb_sol = refb_at % ROW_BEATS == 0;
    refb_fid = 2'(refb_at / FRAME_BEATS);

    if (vec_fire)
      vec_at++;
    r = next_random();
    if (!vec_valid || vec_fire) begin
      if (vec_pause > 0)
        vec_pause--;
      else if (r[5:0] == 0)
        vec_pause = int'(r[13:6]);
      vec_valid = rst_n && started && vec_pause == 0 && vec_at < frames * VEC_FRAME;
      vec_sof = vec_at % VEC_FRAME == 0;
      vec_sol = vec_at % 320 == 0;
      vec_fid = 2'(vec_at / VEC_FRAME);
      r = next_random();
      vec_mvx = 11'($signed(int'(r[7:0]) - 128) * ((r[28] && r[29]) ? 4 : 1));
      vec_mvy = 11'($signed(int'(r[15:8]) % 33 - 16));
      vec_conf = r[23:16];
      vec_pix = {4{20'(vec_at * 977 + seed)}};
    end

    r = next_random();
    s_ready = r[2:0] != 3'd0;
    hw_out_ready = r[6:3] != 4'd0;
    he_out_ready = r[10:7] != 4'd0;
  end

  // NEIGHBOURS
  // A beat leaves in cycle n only if the receiver's ready was high in cycle
  // n-2. With early_east the first east beat after an edge fall breaks that
  // rule, two cycles early at 2 and three at 3.
  int   halo_end;
  int   hw_at = 0, he_at = 0;
  int   hw_pause = 0, he_pause = 0;
  int   hw_held_at = -1;
  int   he_held_at = -1;
  logic west_live, east_live;
  logic hw_ready_q = 1'b0, he_ready_q = 1'b0;
  logic east_was_edge = 1'b0;
  logic east_early;

  function automatic logic [84:0] halo_beat(input int index, input int side);
    automatic int row = index / HALO_ROW;
    automatic int beat = index % HALO_ROW;
    return {2'(row / BAND_ROWS), beat == 0, beat == 0 && row % BAND_ROWS == 0, beat >= 16,
            {4{20'(index * 7919 + side * 104729 + seed)}}};
  endfunction

  always @(posedge clk) begin
    hw_ready_q <= hw_in_ready[0];
    he_ready_q <= he_in_ready[0];
    if (u_original.u_mbc.cfg_edge_east)
      east_was_edge <= 1'b1;
  end

  assign east_early = he_at == 0
                      && (east_was_edge && !u_original.u_mbc.cfg_edge_east && early_east >= 2
                          || early_east >= 3 && u_original.u_mbc.u_sched.take && vec_sof && vec_fid == 2'(edge_frame));

  always @(negedge clk) begin
    automatic int unsigned r = next_random();
    if (hw_valid)
      hw_at++;
    if (he_valid)
      he_at++;
    if (hw_pause > 0)
      hw_pause--;
    else if (west_hold_row >= 0 && hw_at % HALO_FRAME == west_hold_row * HALO_ROW && hw_at != hw_held_at) begin
      hw_pause = west_hold;
      hw_held_at = hw_at;
    end else if (r[6:0] == 0)
      hw_pause = int'(r[15:7]) % (halo_burst ? 400 : 40);
    if (he_pause > 0)
      he_pause--;
    else if (east_hold > 0 && he_at % HALO_FRAME == 0 && he_at != he_held_at) begin
      he_pause = east_hold;
      he_held_at = he_at;
    end else if (r[22:16] == 0)
      he_pause = int'(r[31:23]) % (halo_burst ? 400 : 40);
  end

  always @(posedge clk) begin
    hw_valid <= rst_n && started && west_live && hw_pause == 0 && hw_at < halo_end && hw_ready_q;
    he_valid <= rst_n && started && east_live && he_pause == 0 && he_at < halo_end && (he_ready_q || east_early);
    {hw_fid, hw_sol, hw_sof, hw_ref, hw_data} <= halo_beat(hw_at + west_from * HALO_FRAME, 0);
    {he_fid, he_sol, he_sof, he_ref, he_data} <= halo_beat(he_at + east_from * HALO_FRAME, 1);
  end

  // CONFIGURATION
  function automatic logic [98:0] config_of(input int edges);
    logic [98:0] value = '0;
    value[0] = 1'b1;
    value[2:1] = 2'(edges);
    value[10:3] = 8'd128;
    value[18:11] = 8'd128;
    value[26:19] = 8'd64;
    value[34:27] = 8'd192;
    value[42:35] = 8'd32;
    value[50:43] = 8'd8;
    value[58:51] = 8'd24;
    value[66:59] = 8'd64;
    value[74:67] = 8'd128;
    value[98:75] = {3'd3, 3'd2, 3'd1, 3'd0, 3'd4, 3'd3, 3'd2, 3'd1};
    return value;
  endfunction

  // BRING-UP AND UPDATE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("edge_start=%d", edge_start));
    void'($value$plusargs("edge_later=%d", edge_later));
    void'($value$plusargs("edge_frame=%d", edge_frame));
    void'($value$plusargs("west_from=%d", west_from));
    void'($value$plusargs("east_from=%d", east_from));
    void'($value$plusargs("early_east=%d", early_east));
    void'($value$plusargs("hold_b=%d", hold_b));
    void'($value$plusargs("halo_burst=%d", halo_burst));
    void'($value$plusargs("west_hold_row=%d", west_hold_row));
    void'($value$plusargs("west_hold=%d", west_hold));
    void'($value$plusargs("east_hold=%d", east_hold));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    random_state = 32'(seed) * 2654435761 + 1;
    halo_end = frames * HALO_FRAME;
    {hw_valid, he_valid, refa_valid, refb_valid, vec_valid} = '0;
    west_live = !edge_start[0] || (edge_frame > 0 && !edge_later[0]);
    east_live = !edge_start[1] || (edge_frame > 0 && !edge_later[1]);

    repeat (5) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.hold(4);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    u_ring.write({157'b0, config_of(edge_start)}, 104);
    u_ring.update();
    u_ring.hold(8);
    started = 1'b1;

    if (edge_frame > 0) begin
      while (vec_at < (edge_frame - 1) * VEC_FRAME + 400)
        @(negedge clk);
      u_ring.write({157'b0, config_of(edge_later)}, 104);
      u_ring.update();
      $display("update to edges %0d sent at cycle %0d, vector beat %0d", edge_later, cycle, vec_at);
    end
  end

  // END OF RUN
  // Both copies stopping together is an agreement too, and is reported.
  int last_total = 0;
  int last_progress = 0;

  always @(negedge clk) begin
    automatic int total = refa_at + refb_at + vec_at + hw_at + he_at;
    automatic logic done = vec_at >= frames * VEC_FRAME && cycle - last_progress > 2000;
    if (total != last_total) begin
      last_total = total;
      last_progress = cycle;
    end
    if (done || cycle >= max_cycles || (started && cycle - last_progress > 30000) || differing >= REPORTED) begin
      $display("%s at cycle %0d: refa %0d refb %0d vec %0d hw_in %0d he_in %0d; reference B counts apart in %0d cycles",
               done ? "streams done" : "streams stopped", cycle, refa_at, refb_at, vec_at, hw_at, he_at, complete_apart);
      if (differing == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL outputs differ in %0d cycles, first at cycle %0d", differing, first_difference);
      $finish;
    end
  end

endmodule
