// Self-checking testbench of the block against the generated cases.
module mbc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REF_DEPTH = 16384;
  localparam int VEC_DEPTH = 16384;
  localparam int HALO_DEPTH = 4096;
  localparam int NEVER = 32'h3fffffff;
  localparam int LATENCY_LIMIT = 24;
  localparam real RING_PERIOD_NS = 10.0;

  // CLOCKS
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset to keep the two clocks out of step.
  initial begin
    #3.37;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b0;

  // The core reset falls 1 ps into the run. Held low from time zero it makes no event, so
  // a random start state would stay in the reset synchronizer until the first clk edge, and
  // the readies would take beats before the reset reached them.
  initial #1ps rst_n = 1'b0;

  logic         test_mode = 1'b0;
  logic [159:0] n_refa_data, n_refb_data;
  logic         n_refa_sof, n_refa_sol, n_refa_valid, n_refa_ready;
  logic         n_refb_sof, n_refb_sol, n_refb_valid, n_refb_ready;
  logic [1:0]   n_refa_fid, n_refb_fid;
  logic [10:0]  n_vec_mvx, n_vec_mvy;
  logic [7:0]   n_vec_conf;
  logic [79:0]  n_vec_pix;
  logic         n_vec_sof, n_vec_sol, n_vec_valid, n_vec_ready;
  logic [1:0]   n_vec_fid;
  logic [79:0]  s_pix;
  logic         s_sof, s_sol, s_valid, s_ready;
  logic [1:0]   s_fid;
  logic [15:0]  scan_out;
  logic [79:0]  hw_in_data, hw_out_data, he_in_data, he_out_data;
  logic         hw_in_ref, hw_in_sof, hw_in_sol, hw_in_valid, hw_in_ready;
  logic         hw_out_ref, hw_out_sof, hw_out_sol, hw_out_valid, hw_out_ready;
  logic         he_in_ref, he_in_sof, he_in_sol, he_in_valid, he_in_ready;
  logic         he_out_ref, he_out_sof, he_out_sol, he_out_valid, he_out_ready;
  logic [1:0]   hw_in_fid, hw_out_fid, he_in_fid, he_out_fid;
  logic         ring_in_data, ring_in_shift, ring_in_update;
  logic         ring_out_data, ring_out_shift, ring_out_update;

`ifdef MBC_R4
  mbc_r4 dut (
`else
  mbc dut (
`endif
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .n_refa_data     (n_refa_data),
    .n_refa_sof      (n_refa_sof),
    .n_refa_sol      (n_refa_sol),
    .n_refa_fid      (n_refa_fid),
    .n_refa_valid    (n_refa_valid),
    .n_refa_ready    (n_refa_ready),
    .n_refb_data     (n_refb_data),
    .n_refb_sof      (n_refb_sof),
    .n_refb_sol      (n_refb_sol),
    .n_refb_fid      (n_refb_fid),
    .n_refb_valid    (n_refb_valid),
    .n_refb_ready    (n_refb_ready),
    .n_vec_mvx       (n_vec_mvx),
    .n_vec_mvy       (n_vec_mvy),
    .n_vec_conf      (n_vec_conf),
    .n_vec_pix       (n_vec_pix),
    .n_vec_sof       (n_vec_sof),
    .n_vec_sol       (n_vec_sol),
    .n_vec_fid       (n_vec_fid),
    .n_vec_valid     (n_vec_valid),
    .n_vec_ready     (n_vec_ready),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (16'h0),
    .s_pix           (s_pix),
    .s_sof           (s_sof),
    .s_sol           (s_sol),
    .s_fid           (s_fid),
    .s_valid         (s_valid),
    .s_ready         (s_ready),
    .scan_out        (scan_out),
    .hw_in_data      (hw_in_data),
    .hw_in_ref       (hw_in_ref),
    .hw_in_sof       (hw_in_sof),
    .hw_in_sol       (hw_in_sol),
    .hw_in_fid       (hw_in_fid),
    .hw_in_valid     (hw_in_valid),
    .hw_in_ready     (hw_in_ready),
    .hw_out_data     (hw_out_data),
    .hw_out_ref      (hw_out_ref),
    .hw_out_sof      (hw_out_sof),
    .hw_out_sol      (hw_out_sol),
    .hw_out_fid      (hw_out_fid),
    .hw_out_valid    (hw_out_valid),
    .hw_out_ready    (hw_out_ready),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_update  (ring_in_update),
    .he_in_data      (he_in_data),
    .he_in_ref       (he_in_ref),
    .he_in_sof       (he_in_sof),
    .he_in_sol       (he_in_sol),
    .he_in_fid       (he_in_fid),
    .he_in_valid     (he_in_valid),
    .he_in_ready     (he_in_ready),
    .he_out_data     (he_out_data),
    .he_out_ref      (he_out_ref),
    .he_out_sof      (he_out_sof),
    .he_out_sol      (he_out_sol),
    .he_out_fid      (he_out_fid),
    .he_out_valid    (he_out_valid),
    .he_out_ready    (he_out_ready),
    .ring_out_data   (ring_out_data),
    .ring_out_shift  (ring_out_shift),
    .ring_out_update (ring_out_update)
  );

  // CASE
  logic [127:0] meta [0:15];
  logic [99:0]  frame_configs [0:15];
  logic [163:0] refa_beats [0:REF_DEPTH-1];
  logic [163:0] refb_beats [0:REF_DEPTH-1];
  logic [113:0] vec_beats [0:VEC_DEPTH-1];
  logic [83:0]  out_beats [0:VEC_DEPTH-1];
  logic [84:0]  hw_in_beats [0:HALO_DEPTH-1];
  logic [84:0]  he_in_beats [0:HALO_DEPTH-1];
  logic [84:0]  hw_out_beats [0:HALO_DEPTH-1];
  logic [84:0]  he_out_beats [0:HALO_DEPTH-1];

  string       test_name;
  string       cases_folder = "tests/cases";
`ifdef MBC_R4
  localparam string CASE_SUFFIX = "_r4";  // the derivative's own cases
`endif
  int          seed = 1;
  int          reach, frames, bands, rows;
  int          ref_count, vec_count, out_count;
  int          hw_in_count, he_in_count, hw_out_count, he_out_count;
  int          ref_frame, vec_frame, halo_frame;   // beats per frame
  int          case_frames, case_bands;            // frames and bands of the case
  int          frame_first_band [0:15];            // first band of each frame of the case
  logic [98:0] case_config;
  logic        west_edge = 1'b0;
  logic        east_edge = 1'b0;

  function automatic int wrap(input int index, input int count);
    return (count > 0) ? index % count : 0;
  endfunction

  function automatic int smallest(input int first, input int second);
    return (first < second) ? first : second;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s: %s", test_name, reason);
    $finish;
  endtask

  task automatic load_case(input string name);
`ifdef MBC_R4
    automatic string folder = {cases_folder, "/", name, CASE_SUFFIX, "/"};
`else
    automatic string folder = {cases_folder, "/", name, "/"};
`endif
    // Lines that meta.hex leaves out read as all ones, which no count takes. An x would do in
    // four states, but the sign-off simulator has two.
    foreach (meta[line])
      meta[line] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    reach = int'(meta[0]);
    ref_count = int'(meta[1]);
    vec_count = int'(meta[2]);
    hw_in_count = int'(meta[3]);
    he_in_count = int'(meta[4]);
    out_count = int'(meta[5]);
    hw_out_count = int'(meta[6]);
    he_out_count = int'(meta[7]);
    case_config = meta[8][98:0];
    frames = int'(meta[9]);
    bands = int'(meta[10]);
    if (meta[11] !== '1 && frames > 5)
      fail($sformatf("case %s lists the bands of %0d frames, more than meta.hex holds", name, frames));

    // Frames that differ in size have their bands listed, and the case then
    // runs as one frame of all its bands.
    case_frames = frames;
    case_bands = 0;
    for (int frame = 0; frame < frames && frame < 16; frame++) begin
      frame_first_band[frame] = case_bands;
      case_bands += (meta[11] === '1) ? bands : int'(meta[11 + frame]);
    end
    if (meta[11] !== '1) begin
      frames = 1;
      bands = case_bands;
    end
    rows = 8 + 2 * reach;
    ref_frame = bands * rows * 160;
    vec_frame = bands * 2560;
    halo_frame = bands * rows * 32;
    west_edge = case_config[1];
    east_edge = case_config[2];

    if (ref_count != frames * ref_frame || vec_count != frames * vec_frame || out_count != vec_count
        || hw_in_count != (west_edge ? 0 : frames * halo_frame) || hw_out_count != hw_in_count
        || he_in_count != (east_edge ? 0 : frames * halo_frame) || he_out_count != he_in_count)
      fail($sformatf("case %s: beat counts in meta.hex do not fit %0d frames of %0d bands at REACH %0d",
                     name, frames, bands, reach));
    if (ref_count > REF_DEPTH || vec_count > VEC_DEPTH || hw_in_count > HALO_DEPTH || he_in_count > HALO_DEPTH)
      fail($sformatf("case %s is larger than the bench's memories", name));

    $readmemh({folder, "refa.hex"}, refa_beats);
    $readmemh({folder, "refb.hex"}, refb_beats);
    $readmemh({folder, "vec.hex"}, vec_beats);
    $readmemh({folder, "out.hex"}, out_beats);
    $readmemh({folder, "hw_in.hex"}, hw_in_beats);
    $readmemh({folder, "he_in.hex"}, he_in_beats);
    $readmemh({folder, "hw_out.hex"}, hw_out_beats);
    $readmemh({folder, "he_out.hex"}, he_out_beats);
    check_flags(name);
    $display("case %s: REACH %0d, %0d frames of %0d bands, %0d vector beats", name, reach, frames, bands, vec_count);
  endtask

  // sol on the first beat of each row, sof on the first beat of each frame
  function automatic logic flags_fit(input int index, input logic sol, input logic sof, input int row_beats,
                                     input int frame_beats);
    return sol === (index % row_beats == 0) && sof === opens_frame(index, frame_beats / bands);
  endfunction

  // Frames of the case, counted on across its repeats, for a stream of
  // band_beats beats a band
  function automatic int frame_start(input int frame, input int band_beats);
    return ((frame / case_frames) * case_bands + frame_first_band[frame % case_frames]) * band_beats;
  endfunction

  function automatic logic opens_frame(input int index, input int band_beats);
    if (index % band_beats != 0)
      return 1'b0;
    for (int frame = 0; frame < case_frames; frame++)
      if ((index / band_beats) % case_bands == frame_first_band[frame])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_flags(input string name);
    automatic string bad = "";
    for (int i = 0; i < ref_count && bad == ""; i++) begin
      if (!flags_fit(i, refa_beats[i][161], refa_beats[i][160], 160, ref_frame))
        bad = $sformatf("refa.hex beat %0d", i);
      else if (!flags_fit(i, refb_beats[i][161], refb_beats[i][160], 160, ref_frame))
        bad = $sformatf("refb.hex beat %0d", i);
    end
    for (int i = 0; i < vec_count && bad == ""; i++) begin
      if (!flags_fit(i, vec_beats[i][111], vec_beats[i][110], 320, vec_frame))
        bad = $sformatf("vec.hex beat %0d", i);
      else if (!flags_fit(i, out_beats[i][81], out_beats[i][80], 320, vec_frame))
        bad = $sformatf("out.hex beat %0d", i);
    end
    for (int i = 0; i < hw_in_count && bad == ""; i++) begin
      if (!flags_fit(i, hw_in_beats[i][82], hw_in_beats[i][81], 32, halo_frame))
        bad = $sformatf("hw_in.hex beat %0d", i);
      else if (!flags_fit(i, hw_out_beats[i][82], hw_out_beats[i][81], 32, halo_frame))
        bad = $sformatf("hw_out.hex beat %0d", i);
    end
    for (int i = 0; i < he_in_count && bad == ""; i++) begin
      if (!flags_fit(i, he_in_beats[i][82], he_in_beats[i][81], 32, halo_frame))
        bad = $sformatf("he_in.hex beat %0d", i);
      else if (!flags_fit(i, he_out_beats[i][82], he_out_beats[i][81], 32, halo_frame))
        bad = $sformatf("he_out.hex beat %0d", i);
    end
    if (bad != "")
      fail($sformatf("case %s: %s has its sol or sof where no row or frame starts", name, bad));
  endtask

  // CONFIGURATION
  function automatic logic [98:0] default_config();
    logic [98:0] value = '0;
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

  function automatic logic [255:0] chain_of(input logic [98:0] value);
    return {157'b0, value};
  endfunction

  // Status bits, chain 99 upward
  typedef struct packed {
    logic restart_seen;
    logic sync_error;
    logic frame_locked;
    logic cfg_waiting;
    logic update_lost;
  } status_t;

  // STREAMS
  int   refa_index, refb_index, vec_index, hw_in_index, he_in_index;
  int   out_index, hw_out_index, he_out_index;
  int   ref_end = 0, vec_end = 0, hw_in_end = 0, he_in_end = 0;
  int   out_end = 0, hw_out_end = 0, he_out_end = 0;
  int   vec_hold = NEVER;
  logic vec_on_ready = 1'b0;              // the vector source offers a beat only while n_vec_ready is high
  int   refa_stop = NEVER;                // reference A alone stops before this beat
  int   refa_sent;                        // beats reference A's source has sent
  int   refa_skip = 0;                    // case beats reference A's source passed over
  int   refb_stop = NEVER;                // reference B alone stops before this beat
  int   refb_sent;
  int   refb_skip = 0;
  int   bad_sol_index = NEVER;            // vector sent with its sol inverted
  int   bad_sof_index = NEVER;            // west halo beat sent with sof and the next fid
  int   west_sent;                        // beats the west neighbour has sent
  int   west_skip = 0;                    // case beats the west neighbour passed over
  int   east_sent;                        // beats the east neighbour has sent
  int   east_skip = 0;                    // case beats the east neighbour passed over
  int   west_notice_index = NEVER;        // the west neighbour sends a notice in place of this beat
  int   east_notice_index = NEVER;
  logic [1:0] west_notice_fid = '0;
  logic [1:0] east_notice_fid = '0;
  int   refa_gap_percent = 0, refb_gap_percent = 0, vec_gap_percent = 0;
  int   west_gap_percent = 0, east_gap_percent = 0;
  int   stall_percent = 0, halo_stall_percent = 0;
  int   west_lead = 0;                    // frames the west neighbour runs ahead
  int   east_lead = 0;                    // frames the east neighbour runs ahead
  logic neighbours_active = 1'b0;         // neighbours out of core reset
  logic source_jump = 1'b0;
  int   west_jump_index = 0, east_jump_index = 0;
  logic sink_jump = 1'b0;
  int   out_jump_index = 0, hw_out_jump_index = 0, he_out_jump_index = 0;
  logic allow_restart = 1'b0;
  int   restart_index = 0;
  logic notice_open = 1'b0;               // the halo outputs may carry a restart notice
  int   notice_fid = -1;
  int   refa_sof_frame = -1, refa_sof_cycle = 0;
  int   vec_open_frame, halo_open_frame;
  int   vec_limit, hw_in_limit, he_in_limit;

  logic [163:0] refa_beat, refb_beat;
  logic [113:0] vec_beat;
  logic [84:0]  hw_in_beat, he_in_beat;
  logic [163:0] refa_word, refb_word;
  logic [113:0] vec_word;
  logic         vec_sol, vec_offered;
  logic         refa_frame_end;
  logic [84:0]  hw_in_word, he_in_word, hw_in_sent, he_in_sent;

  assign refa_beat = refa_beats[wrap(refa_index, ref_count)];
  assign refb_beat = refb_beats[wrap(refb_index, ref_count)];
  assign vec_beat = vec_beats[wrap(vec_index, vec_count)];
  assign hw_in_beat = hw_in_beats[wrap(hw_in_index, hw_in_count)];
  assign he_in_beat = he_in_beats[wrap(he_in_index, he_in_count)];

  // References lead the vectors and the neighbours' halo, as at the chip, so
  // a stream never meets a sof before the first reference sof has set the frame.
  always_ff @(posedge clk)
    if (n_refa_valid && n_refa_ready && n_refa_sof) begin
      refa_sof_frame <= refa_index / ref_frame;
      refa_sof_cycle <= cycle;
    end

  assign vec_open_frame = (cycle - refa_sof_cycle >= 64) ? refa_sof_frame : refa_sof_frame - 1;
  assign halo_open_frame = (cycle - refa_sof_cycle >= 8) ? refa_sof_frame : refa_sof_frame - 1;
  assign vec_limit = smallest(smallest(vec_end, vec_hold), (vec_open_frame + 1) * vec_frame);
  assign hw_in_limit = smallest(hw_in_end, (halo_open_frame + 1 + west_lead) * halo_frame);
  assign he_in_limit = smallest(he_in_end, (halo_open_frame + 1 + east_lead) * halo_frame);

  mbc_tb_source #(.WIDTH(164)) u_refa (
    .clk (clk), .seed (seed + 11), .gap_percent (refa_gap_percent),
    .limit (smallest(ref_end, refa_stop) - refa_skip),
    .beat (refa_beat), .index (refa_sent), .data (refa_word), .valid (n_refa_valid), .ready (n_refa_ready)
  );

  assign refa_index = refa_sent + refa_skip;

  mbc_tb_source #(.WIDTH(164)) u_refb (
    .clk (clk), .seed (seed + 23), .gap_percent (refb_gap_percent),
    .limit (smallest(ref_end, refb_stop) - refb_skip),
    .beat (refb_beat), .index (refb_sent), .data (refb_word), .valid (n_refb_valid), .ready (n_refb_ready)
  );

  assign refb_index = refb_sent + refb_skip;

  mbc_tb_source #(.WIDTH(114)) u_vec (
    .clk (clk), .seed (seed + 37), .gap_percent (vec_gap_percent), .limit (vec_limit),
    .beat (vec_beat), .index (vec_index), .data (vec_word), .valid (vec_offered), .ready (n_vec_ready)
  );

  assign n_vec_valid = vec_offered && (!vec_on_ready || n_vec_ready);

  mbc_tb_halo_source u_west_source (
    .clk (clk), .seed (seed + 41), .gap_percent (west_gap_percent), .active (neighbours_active),
    .limit (hw_in_limit - west_skip), .jump (source_jump), .jump_index (west_jump_index - west_skip),
    .beat (hw_in_beat), .index (west_sent), .data (hw_in_word), .valid (hw_in_valid), .ready (hw_in_ready)
  );

  assign hw_in_index = west_sent + west_skip;

  mbc_tb_halo_source u_east_source (
    .clk (clk), .seed (seed + 53), .gap_percent (east_gap_percent), .active (neighbours_active),
    .limit (he_in_limit - east_skip), .jump (source_jump), .jump_index (east_jump_index - east_skip),
    .beat (he_in_beat), .index (east_sent), .data (he_in_word), .valid (he_in_valid), .ready (he_in_ready)
  );

  assign he_in_index = east_sent + east_skip;

  // Reference A's last beat of a row names the frame of the next row, so the last row of each
  // frame that A delivers carries fid + 1 there. The frame ends where the next case row opens one.
  assign refa_frame_end = refa_index % 160 == 159 && refa_beats[wrap(refa_index + 1, ref_count)][160];
  assign {n_refa_fid, n_refa_sol, n_refa_sof, n_refa_data} = {refa_word[163:162] + 2'(refa_frame_end),
                                                              refa_word[161:0]};
  assign {n_refb_fid, n_refb_sol, n_refb_sof, n_refb_data} = refb_word;
  assign {n_vec_fid, vec_sol, n_vec_sof, n_vec_pix, n_vec_conf, n_vec_mvy, n_vec_mvx} = vec_word;
  assign n_vec_sol = vec_sol ^ (vec_index == bad_sol_index);
  // A notice carries the inverted case beat as its undefined data.
  assign hw_in_sent = (hw_in_index == west_notice_index) ? {west_notice_fid, 3'b010, ~hw_in_word[79:0]}
                      : (hw_in_index == bad_sof_index)
                      ? {hw_in_word[84:83] + 2'd1, hw_in_word[82], 1'b1, hw_in_word[80:0]} : hw_in_word;
  assign he_in_sent = (he_in_index == east_notice_index) ? {east_notice_fid, 3'b010, ~he_in_word[79:0]}
                      : he_in_word;
  assign {hw_in_fid, hw_in_sol, hw_in_sof, hw_in_ref, hw_in_data} = hw_in_sent;
  assign {he_in_fid, he_in_sol, he_in_sof, he_in_ref, he_in_data} = he_in_sent;

  // CHECKERS
  logic [83:0] out_expected;
  logic [84:0] hw_out_expected, he_out_expected, hw_restart_beat, he_restart_beat;
  logic        hw_restarted, he_restarted, hw_noticed, he_noticed;
  logic        west_unchecked = 1'b0;     // halo output beats taken without a comparison
  logic        east_unchecked = 1'b0;
  bit          out_open [0:VEC_DEPTH-1];  // output beats whose pixels are taken without a comparison
  logic        out_restart = 1'b0;        // the output may leave its frame for the one at out_restart_index
  int          out_restart_index = 0;
  logic [83:0] out_restart_beat;

  assign out_expected = {out_beats[wrap(out_index, out_count)][83:80],
                         out_open[wrap(out_index, out_count)] ? s_pix : out_beats[wrap(out_index, out_count)][79:0]}
                        ^ {2'b0, out_index == bad_sol_index, 81'b0};
  assign hw_out_expected = hw_out_beats[wrap(hw_out_index, hw_out_count)];
  assign he_out_expected = he_out_beats[wrap(he_out_index, he_out_count)];
  assign out_restart_beat = out_beats[wrap(out_restart_index, out_count)];
  assign hw_restart_beat = hw_out_beats[wrap(restart_index, hw_out_count)];
  assign he_restart_beat = he_out_beats[wrap(restart_index, he_out_count)];

  mbc_tb_sink #(.NAME("south output")) u_south (
    .clk (clk), .cycle (cycle), .seed (seed + 67), .stall_percent (stall_percent), .flush (!rst_n),
    .jump (sink_jump), .jump_index (out_jump_index), .limit (out_end),
    .got ({s_fid, s_sol, s_sof, s_pix}), .valid (s_valid), .ready (s_ready),
    .expected (out_expected), .allow_restart (out_restart), .restart_index (out_restart_index),
    .restart_beat (out_restart_beat),
    .index (out_index)
  );

  mbc_tb_halo_sink #(.NAME("west halo output")) u_west_sink (
    .clk (clk), .cycle (cycle), .seed (seed + 71), .stall_percent (halo_stall_percent),
    .flush (!neighbours_active), .idle_side (west_edge), .unchecked (west_unchecked), .jump (sink_jump),
    .jump_index (hw_out_jump_index),
    .allow_restart (allow_restart), .restart_index (restart_index), .allow_notice (notice_open),
    .notice_fid (notice_fid), .limit (hw_out_end),
    .got ({hw_out_fid, hw_out_sol, hw_out_sof, hw_out_ref, hw_out_data}), .valid (hw_out_valid),
    .ready (hw_out_ready), .expected (hw_out_expected), .restart_beat (hw_restart_beat),
    .index (hw_out_index), .restarted (hw_restarted), .noticed (hw_noticed)
  );

  mbc_tb_halo_sink #(.NAME("east halo output")) u_east_sink (
    .clk (clk), .cycle (cycle), .seed (seed + 83), .stall_percent (halo_stall_percent),
    .flush (!neighbours_active), .idle_side (east_edge), .unchecked (east_unchecked), .jump (sink_jump),
    .jump_index (he_out_jump_index),
    .allow_restart (allow_restart), .restart_index (restart_index), .allow_notice (notice_open),
    .notice_fid (notice_fid), .limit (he_out_end),
    .got ({he_out_fid, he_out_sol, he_out_sof, he_out_ref, he_out_data}), .valid (he_out_valid),
    .ready (he_out_ready), .expected (he_out_expected), .restart_beat (he_restart_beat),
    .index (he_out_index), .restarted (he_restarted), .noticed (he_noticed)
  );

  mbc_tb_ring u_ring (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .test_mode (test_mode),
    .ring_in_data (ring_in_data), .ring_in_shift (ring_in_shift), .ring_in_update (ring_in_update),
    .ring_out_data (ring_out_data), .ring_out_shift (ring_out_shift), .ring_out_update (ring_out_update)
  );

  // PROTOCOL
  logic [3:0] vec_ready_history = '0;
  int         reset_edges = 0;            // clk edges since the core reset asserted
  int         release_edges = 0;          // clk edges since rst_n rose
  logic       checking_x = 1'b0;
  logic       expect_idle = 1'b0;         // working enable is 0
  logic       vec_locked = 1'b0;
  int         lock_start = 0;             // running vector index of the locked frame's sof
  int         last_progress = 0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    release_edges <= rst_n ? release_edges + 1 : 0;

    // The reset acts two edges after it asserts and ends at the second edge
    // after rst_n rises, so the outputs are still low at the third.
    if (((!rst_n && reset_edges >= 2) || (rst_n && release_edges < 3))
        && (n_refa_ready || n_refb_ready || n_vec_ready || hw_in_ready || he_in_ready
            || hw_out_valid || he_out_valid || s_valid))
      fail($sformatf("a ready or valid is high at cycle %0d during core reset or the first cycle after it",
                     cycle));

    if (checking_x && rst_n
        && ($isunknown({n_refa_ready, n_refb_ready, n_vec_ready, hw_in_ready, he_in_ready,
                        hw_out_valid, he_out_valid, s_valid})
            || (s_valid && $isunknown({s_sof, s_sol, s_fid}))
            || (hw_out_valid && $isunknown({hw_out_sof, hw_out_sol, hw_out_fid, hw_out_ref}))
            || (he_out_valid && $isunknown({he_out_sof, he_out_sol, he_out_fid, he_out_ref}))))
      fail($sformatf("a control output is unknown at cycle %0d", cycle));

    if (expect_idle && (n_refa_ready || n_refb_ready || n_vec_ready || hw_in_ready || he_in_ready
                        || hw_out_valid || he_out_valid || s_valid))
      fail($sformatf("a ready or valid is high at cycle %0d while enable is 0", cycle));

    if (rst_n && west_edge && hw_in_ready)
      fail($sformatf("hw_in_ready is high at cycle %0d on a west edge copy", cycle));
    if (rst_n && east_edge && he_in_ready)
      fail($sformatf("he_in_ready is high at cycle %0d on an east edge copy", cycle));

    // At most one vector per five cycles once the vector stream runs. A restart moves
    // lock_start on to the new frame, and the check waits for that frame's sof.
    vec_ready_history <= {vec_ready_history[2:0], n_vec_ready};
    if (!rst_n || vec_index < lock_start) begin
      vec_locked <= 1'b0;
    end else if (vec_locked) begin
      if (n_vec_ready && |vec_ready_history)
        fail($sformatf("n_vec_ready high twice within five cycles at cycle %0d", cycle));
    end else if (n_vec_valid && n_vec_ready && vec_index == lock_start) begin
      vec_locked <= 1'b1;
      vec_ready_history <= 4'b0001;
    end

    if ((n_refa_valid && n_refa_ready) || (n_refb_valid && n_refb_ready) || (n_vec_valid && n_vec_ready)
        || (s_valid && s_ready) || hw_out_valid || he_out_valid)
      last_progress <= cycle;
    if (cycle - last_progress > 40000)
      fail($sformatf("no progress for 40000 cycles at cycle %0d: refa %0d, refb %0d, vec %0d, out %0d of %0d",
                     cycle, refa_index, refb_index, vec_index, out_index, out_end));
  end

  // Reference A's source itself, whatever a test skips: a row's last beat must name the frame of
  // the row that A sends next.
  logic [1:0] refa_row_fid;               // fid of A's latest row start
  logic [1:0] refa_named_fid;             // fid on A's last beat of that row
  logic       refa_named = 1'b0;

  always_ff @(posedge clk)
    if (n_refa_valid && n_refa_ready) begin
      if (n_refa_sol) begin
        if (refa_named && refa_named_fid != refa_row_fid + 2'(n_refa_sof))
          fail($sformatf("bench: reference A's last beat before beat %0d named fid %0d, but the row after it %s",
                         refa_index, refa_named_fid, n_refa_sof ? "opens the next frame" : "goes on in the frame"));
        refa_row_fid <= n_refa_fid;
        refa_named <= 1'b0;
      end else if (refa_index % 160 == 159) begin
        refa_named_fid <= n_refa_fid;
        refa_named <= 1'b1;
      end
    end

  // ROW READINESS
  // Once every input has delivered the rows a vector needs, the vector must
  // transfer within ROW_WAIT_LIMIT cycles of the latest of three events: the
  // last of those row beats, its own offer and the previous vector's transfer.
  // No vector may transfer before all beats of those rows have.
  localparam int ROW_WAIT_LIMIT = 40;
  logic check_rows = 1'b0;
  logic check_order = 1'b0;
  int   rows_delivered, rows_needed;
  int   rows_seen = 0;
  int   row_cycle [0:127];                // cycle at which each running row was delivered
  int   vec_wait_start = 0;

  function automatic int largest(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  always_comb begin
    rows_delivered = smallest(refa_index, refb_index) / 160;
    if (!west_edge)
      rows_delivered = smallest(rows_delivered, hw_in_index / 32);
    if (!east_edge)
      rows_delivered = smallest(rows_delivered, he_in_index / 32);
    rows_needed = (vec_index / 2560) * rows + (vec_index % 2560) / 320 + 2 * reach + 1;
  end

  always_ff @(posedge clk) begin
    rows_seen <= rows_delivered;
    for (int row = rows_seen; row < rows_delivered; row++)
      row_cycle[row % 128] <= cycle;

    if (!n_vec_valid || n_vec_ready)
      vec_wait_start <= cycle + 1;

    if (check_rows && rst_n && vec_index >= lock_start && n_vec_valid && !n_vec_ready
        && rows_seen >= rows_needed
        && cycle - largest(vec_wait_start, row_cycle[(rows_needed - 1) % 128]) > ROW_WAIT_LIMIT)
      fail($sformatf("vector %0d still waits at cycle %0d, although its %0d rows were delivered by cycle %0d",
                     vec_index, cycle, rows_needed, row_cycle[(rows_needed - 1) % 128]));

    if (check_order && rst_n && vec_index >= lock_start && n_vec_valid && n_vec_ready
        && rows_delivered < rows_needed)
      fail($sformatf("vector %0d transferred at cycle %0d with %0d of its %0d rows delivered",
                     vec_index, cycle, rows_delivered, rows_needed));
  end

  // LATENCY AND FIGURES
  int   vec_cycle [0:VEC_DEPTH-1];
  logic check_latency = 1'b0;
  int   latency_max = 0;
  int   band_first [0:63];
  int   band_last [0:63];

  always_ff @(posedge clk) begin
    if (n_vec_valid && n_vec_ready)
      vec_cycle[vec_index % VEC_DEPTH] <= cycle;

    if (rst_n && s_valid && s_ready && out_index < out_end) begin
      // A beat that takes the output to its restart frame belongs to the vector at that index
      automatic int vector = (out_restart && s_sof && {s_fid, s_sol, s_sof, s_pix} === out_restart_beat)
                             ? out_restart_index : out_index;
      automatic int latency = cycle - vec_cycle[vector % VEC_DEPTH];
      automatic int band = (out_index / 2560) % 64;
      if (check_latency && latency > LATENCY_LIMIT)
        fail($sformatf("output beat %0d at cycle %0d came %0d cycles after its vector", out_index, cycle, latency));
      if (latency > latency_max)
        latency_max <= latency;
      if (out_index % 2560 == 0)
        band_first[band] <= cycle;
      if (out_index % 2560 == 2559)
        band_last[band] <= cycle;
    end
  end

  task automatic print_figures();
    automatic real slowest = 1.0e9;
    automatic int  whole_bands = out_end / 2560;
    for (int band = 0; band < whole_bands; band++) begin
      automatic real rate = 4000.0 * 2559.0 / real'(band_last[band] - band_first[band]);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE pixels_per_kcycle %0.1f", slowest);
    if (whole_bands > 1)
      $display("FIGURE band_pixels_per_kcycle %0.1f",
               4000.0 * 2560.0 * real'(whole_bands - 1) / real'(band_first[whole_bands - 1] - band_first[0]));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // RUN STEPS
  task automatic plan(input int frames_to_run);
    ref_end = frames_to_run * ref_frame;
    vec_end = frames_to_run * vec_frame;
    out_end = frames_to_run * vec_frame;
    hw_in_end = west_edge ? 0 : frames_to_run * halo_frame;
    he_in_end = east_edge ? 0 : frames_to_run * halo_frame;
    hw_out_end = hw_in_end;
    he_out_end = he_in_end;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for_output(input int index);
    while (out_index < index)
      @(negedge clk);
  endtask

  task automatic pulse_jumps(input logic sources, input logic sinks);
    @(negedge clk);
    source_jump = sources;
    sink_jump = sinks;
    @(negedge clk);
    source_jump = 1'b0;
    sink_jump = 1'b0;
  endtask

  // Called as rst_n rises. The reset ends at the second clk edge after
  // that, and the beats on offer in the next cycle wait for the readies,
  // which must rise within four ring_clk and 20 clk cycles.
  task automatic expect_readies(input string what);
    automatic realtime start;
    automatic realtime bound = 4 * RING_PERIOD_NS + 20 * period_ns;
    automatic logic [3:0] seen = {west_edge, east_edge, 2'b00};
    repeat (2) @(posedge clk);
    start = $realtime;
    @(negedge clk);
    if (!(n_refa_valid && n_refb_valid))
      fail($sformatf("bench: no reference beats on offer in the first cycle after %s", what));
    while (seen != 4'b1111 && $realtime - start < 20 * bound) begin
      @(posedge clk);
      seen |= {hw_in_ready, he_in_ready, n_refb_ready, n_refa_ready};
    end
    if ($realtime - start > bound)
      fail($sformatf("readies %b (hw_in, he_in, refb, refa) all high only %0.1f ns after %s, limit %0.1f ns",
                     seen, $realtime - start, what, bound));
  endtask

  task automatic write_config(input logic [98:0] value);
    u_ring.write(chain_of(value), 104);
    u_ring.update();
    u_ring.hold(12);
  endtask

  // The update applies at once while the working enable is 0. The bench
  // allows eight ring_clk and 20 clk cycles for the crossing and the readies.
  task automatic update_enable();
    automatic realtime start;
    u_ring.command(1'b0, 1'b0, 1'b1);
    start = $realtime;
    expect_idle = 1'b0;
    u_ring.command(1'b0, 1'b0, 1'b0);
    while (!(n_refa_ready && n_refb_ready)) begin
      @(negedge clk);
      if ($realtime - start > 8 * RING_PERIOD_NS + 20 * period_ns)
        fail("the readies did not rise after an update with enable 1");
    end
  endtask

  task automatic release_core();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    neighbours_active = 1'b1;
  endtask

  // The core comes up with the default enable 0, and the update follows.
  task automatic bring_up(input int idle_cycles);
    u_ring.hold(5);
    ring_rst_n = 1'b1;
    u_ring.hold(4);
    expect_idle = 1'b1;
    release_core();
    wait_cycles(idle_cycles);
    u_ring.write(chain_of(case_config), 104);
    update_enable();
    checking_x = 1'b1;
  endtask

  // Every stream relocks on the frame of the next reference sof, so the
  // checkers and the neighbours move to its start.
  task automatic relock();
    automatic int target_a = (refa_index + ref_frame - 1) / ref_frame;
    automatic int target_b = (refb_index + ref_frame - 1) / ref_frame;
    if (target_a != target_b)
      fail($sformatf("bench: references at beats %0d and %0d straddle a frame start at the reset", refa_index, refb_index));
    west_jump_index = target_a * halo_frame;
    east_jump_index = target_a * halo_frame;
    out_jump_index = target_a * vec_frame;
    hw_out_jump_index = target_a * halo_frame;
    he_out_jump_index = target_a * halo_frame;
    lock_start = target_a * vec_frame;
    $display("core reset at cycle %0d: references at beats %0d/%0d, vectors at %0d, output at %0d, relock on frame %0d",
             cycle, refa_index, refb_index, vec_index, out_index, target_a);
    pulse_jumps(1'b1, 1'b1);
  endtask

  task automatic assert_core();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    neighbours_active = 1'b0;
  endtask

  // Core reset for the block and both neighbours
  task automatic core_reset(input int cycles);
    assert_core();
    wait_cycles(cycles);
    relock();
    release_core();
  endtask

  task automatic assert_ring();
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b0;
  endtask

  // The pin rises just after a ring_clk edge. The reset ends at the second
  // edge after that, so the third edge takes the first command.
  task automatic release_ring();
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    assert_ring();
    u_ring.hold(cycles);
    release_ring();
  endtask

  // a ring reset pulse that covers no ring_clk edge
  task automatic ring_glitch();
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b0;
    #3;
    ring_rst_n = 1'b1;
  endtask

  task automatic read_ring(input string what, input logic [98:0] config_expected, input status_t status_expected,
                           input logic [98:0] refill);
    automatic logic [255:0] bits;
    automatic int           bits_seen;
    automatic status_t      status;
    u_ring.read(104, chain_of(refill), bits, bits_seen);
    if (bits_seen != 104)
      fail($sformatf("ring read back %s at cycle %0d: %0d of 104 bits came out", what, cycle, bits_seen));
    status = bits[103:99];
    if (bits[98:0] !== config_expected)
      fail($sformatf("ring read back %s at cycle %0d: configuration %h, expected %h", what, cycle, bits[98:0],
                     config_expected));
    if (status !== status_expected)
      fail($sformatf("ring read back %s at cycle %0d: status %b, expected %b (restart_seen, sync_error, frame_locked, cfg_waiting, update_lost)",
                     what, cycle, status, status_expected));
    $display("ring read back %s at cycle %0d: status %b", what, cycle, status);
  endtask

  task automatic finish_run();
    while (out_index < out_end || hw_out_index < hw_out_end || he_out_index < he_out_end
           || refa_index < ref_end || refb_index < ref_end || vec_index < vec_end
           || hw_in_index < hw_in_end || he_in_index < he_in_end)
      @(negedge clk);
    wait_cycles(300);
    if (s_valid || hw_out_valid || he_out_valid)
      fail($sformatf("output still valid at cycle %0d after the last expected beat", cycle));
    $display("checked %0d output beats, %0d west and %0d east halo beats, latency at most %0d cycles",
             out_end, hw_out_end, he_out_end, latency_max);
  endtask

  task automatic pass();
    $display("BENCH PASS");
    $finish;
  endtask

  // TESTS
  task automatic run_stream(input string name, input logic figures, input logic latency);
    load_case(name);
    plan(frames);
    check_latency = latency;
    check_order = 1'b1;
    bring_up(0);
    finish_run();
    if (figures)
      print_figures();
  endtask

  // Gaps and back-pressure change every 1500 cycles, so each stream in turn
  // runs ahead of or behind the others. A neighbour may also pause its halo
  // for a whole phase, which leaves rows waiting for their halo parts.
  task automatic run_stalls();
    automatic logic [31:0] random = 32'h7f4a7c15 ^ seed;
    automatic int          levels [4] = '{0, 20, 50, 80};
    automatic int          halo_levels [4] = '{0, 30, 80, 100};
    fork
      run_stream("workload", 1'b0, 1'b0);
      forever begin
        random ^= random << 13;
        random ^= random >> 17;
        random ^= random << 5;
        refa_gap_percent = levels[random[1:0]];
        refb_gap_percent = levels[random[1:0]];
        vec_gap_percent = levels[random[1:0]];
        west_gap_percent = halo_levels[random[3:2]];
        east_gap_percent = halo_levels[random[9:8]];
        stall_percent = levels[random[5:4]];
        halo_stall_percent = levels[random[7:6]];
        wait_cycles(1500);
      end
    join_any
    disable fork;
  endtask

  // Each neighbour in turn holds back its halo for longer than a row takes,
  // so that rows wait for one halo part while the other has arrived.
  task automatic run_late_halo(input string name);
    fork
      run_stream(name, 1'b0, 1'b1);
      forever begin
        east_gap_percent = 100;
        wait_cycles(3000);
        east_gap_percent = 0;
        wait_cycles(1000);
        west_gap_percent = 100;
        wait_cycles(3000);
        west_gap_percent = 0;
        wait_cycles(1000);
      end
    join_any
    disable fork;
  endtask

  // One input stream at a time runs far behind the others, so that the
  // block waits on that part of each row. Reference A then stops before the
  // last two rows until both neighbours have sent all their halo, so those
  // rows finish on their own part after the halo parts are long written.
`ifdef MBC_R4
  // Reference A holds before the last row, a lead of one row. The released two rows lie
  // outside the source rule, which at REACH 4 stops the block at every clock period, so that
  // hold runs as lag_lead_2 and must stop.
  int lag_rows = 1;

`endif
  task automatic run_lag();
    load_case("frames3");
    plan(frames);
    check_latency = 1'b1;
    check_rows = 1'b1;
    check_order = 1'b1;
    bring_up(0);
    fork
      forever begin
        refa_gap_percent = 90;
        wait_cycles(4000);
        refa_gap_percent = 0;
        refb_gap_percent = 90;
        wait_cycles(4000);
        refb_gap_percent = 0;
        west_gap_percent = 95;
        wait_cycles(4000);
        west_gap_percent = 0;
        east_gap_percent = 95;
        wait_cycles(4000);
        east_gap_percent = 0;
      end
`ifdef MBC_R4
      while (refa_index < ref_end - lag_rows * 160)
        @(negedge clk);
`else
      while (refa_index < ref_end - 2 * 160)
        @(negedge clk);
`endif
    join_any
    disable fork;
    refb_gap_percent = 0;
    west_gap_percent = 0;
    east_gap_percent = 0;
    refa_gap_percent = 100;
    while (hw_in_index < hw_in_end || he_in_index < he_in_end)
      @(negedge clk);
    wait_cycles(200);
    refa_gap_percent = 0;
    finish_run();
    row_bursts();
  endtask

  task automatic wait_delivered();
    while (refa_index < ref_end || refb_index < ref_end || hw_in_index < hw_in_end || he_in_index < he_in_end)
      @(negedge clk);
  endtask

  // One more pass over the case, a row at a time, after a core reset has
  // cleared the block's row counts. A band's first 2*REACH rows come on all
  // inputs at once. Every later row holds back one of the parts that make a
  // row complete, in turn for each reference: its own part, the west halo,
  // the east halo and the west halo's last beat, which word 5 waits for. The
  // rest of the row goes in first, and the vectors that need the row must
  // wait for the held part. Before the next row, the block must take every
  // vector the rows allow.
  task automatic row_bursts();
    automatic int first_row = frames * rows;
    automatic int held = 0;
    plan(2 * frames);
    ref_end = frames * ref_frame;
    hw_in_end = west_edge ? 0 : frames * halo_frame;
    he_in_end = east_edge ? 0 : frames * halo_frame;
    core_reset(8);

    for (int row = first_row; row < 2 * first_row; row++) begin
      hw_in_end = west_edge ? 0 : (row + 1) * 32;
      he_in_end = east_edge ? 0 : (row + 1) * 32;
      ref_end = (row + 1) * 160;
      if (row % rows < 2 * reach) begin
        wait_delivered();
        wait_cycles(200);
      end else begin
        hold_part(row, held % 8);
        held++;
        wait_delivered();
        while (rows_needed <= rows_delivered && vec_index < vec_end)
          @(negedge clk);
      end
    end
    finish_run();
  endtask

  // Parts 0 to 3 are reference A's own part, west halo, east halo and word 5,
  // parts 4 to 7 those of reference B. A part on an edge side is filled by
  // the block, so the own part is held instead.
  task automatic hold_part(input int row, input int part);
    automatic int reference = part / 4;
    automatic int kind = part % 4;
    automatic int link_start = row * 32 + 16 * reference;
    if (((kind == 1 || kind == 3) && west_edge) || (kind == 2 && east_edge))
      kind = 0;

    // reference A's own part
    // Its first beat goes alone and the rest 61 cycles later, so the writer
    // stays idle for 64 cycles after word 5, one turn of a 6-bit row count.
    if (kind == 0 && reference == 0) begin
      refa_stop = row * 160;
      while (hw_in_index < hw_in_end || he_in_index < he_in_end || refb_index < row * 160)
        @(negedge clk);
      wait_cycles(20);
      refa_stop = row * 160 + 1;
      while (refa_index < refa_stop)
        @(negedge clk);
      wait_cycles(61);
      refa_stop = NEVER;
      return;
    end

    case (kind)
      0: refb_stop = row * 160 + 159;
      1: hw_in_end = link_start;
      2: he_in_end = link_start;
      default: hw_in_end = link_start + 15;
    endcase
    while (refa_index < smallest(ref_end, refa_stop) || refb_index < smallest(ref_end, refb_stop)
           || hw_in_index < hw_in_end || he_in_index < he_in_end)
      @(negedge clk);
    wait_cycles(100);
    refb_stop = NEVER;
    hw_in_end = west_edge ? 0 : (row + 1) * 32;
    he_in_end = east_edge ? 0 : (row + 1) * 32;
  endtask

  task automatic run_bursts();
    automatic logic [31:0] random = 32'h9e3779b9 ^ seed;
    load_case("workload");
    plan(frames);
    check_latency = 1'b1;
    check_order = 1'b1;
    vec_hold = 0;
    bring_up(0);

    // pauses, then bursts, one of them across each band start
    while (vec_index < vec_end) begin
      automatic int burst;
      random ^= random << 13;
      random ^= random >> 17;
      random ^= random << 5;
      wait_cycles(int'(random % 240));
      burst = 1 + int'(random[31:24] % 48);
      if (vec_index % 2560 > 2560 - 48 && vec_index % 2560 < 2560 - 8)
        burst = 2560 - vec_index % 2560 + 24;
      vec_hold = vec_index + burst;
      while (vec_index < vec_hold && vec_index < vec_end)
        @(negedge clk);
    end
    vec_hold = NEVER;
    finish_run();
  endtask

  task automatic run_ring();
    automatic logic [98:0] decoy;
    automatic logic [98:0] lost;
    automatic status_t     status;
    load_case("cfg_change");
`ifdef MBC_R4
    $readmemh({cases_folder, "/cfg_change", CASE_SUFFIX, "/cfg_frames.hex"}, frame_configs);
`else
    $readmemh({cases_folder, "/cfg_change/cfg_frames.hex"}, frame_configs);
`endif
    if (frames != 2 || bands != 1 || case_config !== frame_configs[0][98:0])
      fail("case cfg_change needs two frames of one band, with the first frame's configuration in meta.hex");
    plan(2);
    check_latency = 1'b1;
    bring_up(0);

    // read back while frame 0 runs
    wait_for_output(200);
    status = '{frame_locked: 1'b1, default: 1'b0};
    read_ring("in frame 0", frame_configs[0][98:0], status, frame_configs[0][98:0]);

    // Two updates in mid-frame, the latest applying from the next vector sof,
    // then one more while the crossing is still busy, which is lost.
    vec_hold = vec_frame;
    decoy = frame_configs[1][98:0];
    decoy[18:3] = ~decoy[18:3];
    write_config(decoy);
    u_ring.write(chain_of(frame_configs[1][98:0]), 104);
    u_ring.update();
    u_ring.command(1'b1, 1'b1, 1'b0);
    u_ring.command(1'b0, 1'b1, 1'b0);
    u_ring.command(1'b0, 1'b0, 1'b1);
    u_ring.hold(20);
    lost = chain_of(frame_configs[1][98:0]) >> 2;
    status = '{frame_locked: 1'b1, cfg_waiting: 1'b1, update_lost: 1'b1, default: 1'b0};
    read_ring("after the updates", lost, status, frame_configs[1][98:0]);
    if (out_index >= vec_frame - 320)
      fail("bench: the updates took up most of frame 0");
    vec_hold = NEVER;

    wait_for_output(vec_frame + 400);
    status = '{frame_locked: 1'b1, update_lost: 1'b1, default: 1'b0};
    read_ring("in frame 1", frame_configs[1][98:0], status, frame_configs[1][98:0]);
    finish_run();
  endtask

  task automatic run_core_reset();
    automatic status_t     status;
    automatic logic [98:0] decoy;
    load_case("frames3");
    if (frames != 3 || bands != 1 || west_edge)
      fail("case frames3 needs three frames of one band and a west neighbour");
    plan(5);
    check_latency = 1'b1;
    bring_up(0);

    // Reset inside the last output row of frame 0 while the references have
    // already sent the first row of frame 1, so the block relocks on frame 2.
    while (!(out_index >= 7 * 320 + 16 && refa_index >= ref_frame + 160 && refb_index >= ref_frame + 160
             && (west_edge || hw_in_index >= halo_frame + 32) && (east_edge || he_in_index >= halo_frame + 32))) begin
      if (out_index >= vec_frame - 16)
        fail($sformatf("references at beats %0d/%0d did not lead into frame 1 during the last output row of frame 0",
                       refa_index, refb_index));
      @(negedge clk);
    end
    vec_hold = vec_index + 1;
    core_reset(8);
    expect_readies("a core reset in the last output row");

    // The vectors wait until the block has locked on frame 2 and loaded its
    // first rows, so that the sof of frame 1 meets a block that could take it.
    while (refa_sof_frame < 2)
      @(negedge clk);
    wait_cycles(2000);
    vec_hold = NEVER;

    // A vector with sol in mid-row sets sync_error, and its output beat
    // carries that sol. The status holds until the core reset.
    wait_for_output(2 * vec_frame + 1000);
    while (vec_index % 320 == 0)
      @(negedge clk);
    bad_sol_index = vec_index;
    vec_hold = vec_index + 1;
    wait_for_output(vec_hold);
    u_ring.hold(4);
    status = '{frame_locked: 1'b1, sync_error: 1'b1, default: 1'b0};
    read_ring("after a vector with sol in mid-row", case_config, status, case_config);

    // A ring reset that covers no ring_clk edge is too short to return the
    // chain and the shadow to their defaults. The core reset then copies the
    // shadow, which must still enable the block.
    ring_glitch();
    u_ring.hold(4);
    read_ring("after a ring reset shorter than a cycle", case_config, status, case_config);

    // reset alone in mid-traffic; the streams run on into the case's first frame again
    core_reset(5);
    vec_hold = NEVER;
    expect_readies("a core reset in mid-traffic");

    wait_for_output(4 * vec_frame + 600);
    status = '{frame_locked: 1'b1, default: 1'b0};
    read_ring("after the core resets", case_config, status, case_config);

    // A west halo sof of the next frame on the second row of a band restarts
    // the block on that frame, as a neighbour's restart does. The neighbour
    // runs a frame ahead for it, and no reference of that frame comes before
    // the next core reset, so the block stays unlocked. Each halo output must
    // carry the restart's notice with that frame's fid.
    wait_for_output(5 * vec_frame);
    west_lead = 1;
    bad_sof_index = 5 * halo_frame + 32;
    notice_fid = (int'(hw_in_beats[wrap(bad_sof_index, hw_in_count)][84:83]) + 1) % 4;
    notice_open = 1'b1;
    hw_in_end = bad_sof_index + 1;
    while (hw_in_index < hw_in_end)
      @(negedge clk);
    u_ring.hold(4);
    status = '{restart_seen: 1'b1, default: 1'b0};
    read_ring("after a west halo sof inside a band", case_config, status, case_config);
    if (!hw_noticed || (!east_edge && !he_noticed))
      fail($sformatf("no notice of frame %0d on the west (%b) or east (%b) halo output after the restart", notice_fid,
                     hw_noticed, he_noticed));
    west_lead = 0;
    bad_sof_index = NEVER;

    // Both resets once more, with the ring programmed while the core is held
    // in reset. The first update waits for the core, the second is lost.
    assert_core();
    notice_open = 1'b0;
    ring_reset(6);
    u_ring.hold(4);
    write_config(case_config);
    decoy = case_config;
    decoy[18:3] = ~decoy[18:3];
    write_config(decoy);
    relock();
    plan(6);
    release_core();
    expect_readies("a core reset with the ring programmed during it");

    wait_for_output(5 * vec_frame + 600);
    status = '{frame_locked: 1'b1, update_lost: 1'b1, default: 1'b0};
    read_ring("after programming during the core reset", decoy, status, case_config);
    finish_run();
  endtask

  task automatic run_ring_reset();
    automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
    load_case("frames3");
    plan(frames);
    check_latency = 1'b1;
    bring_up(0);

    // ring reset alone in mid-traffic
    wait_for_output(600);
    ring_reset(6);
    u_ring.hold(4);
    read_ring("after a ring reset", default_config(), status, case_config);

    // ring reset right after an update of the configuration in use
    wait_for_output(vec_frame + 600);
    u_ring.update();
    u_ring.hold(12);
    fork
      u_ring.update();
      begin
        repeat (3) @(posedge ring_clk);
        #3;
        ring_rst_n = 1'b0;
      end
    join
    u_ring.hold(6);
    release_ring();
    u_ring.hold(4);

    // Shifts of ones reach the two edges that still see the reset and must
    // be ignored. The capture then comes in the first cycle after it.
    wait_for_output(2 * vec_frame + 600);
    ring_reset(6);
    u_ring.command(1'b1, 1'b1, 1'b0);
    u_ring.command(1'b1, 1'b1, 1'b0);
    read_ring("with a capture in the first cycle after a ring reset", default_config(), status, default_config());
    finish_run();

    // TEST MODE
    // The ring reset then comes straight from ring_rst_n, so both shifts are
    // taken. The core stays in reset, because it does not run streams in
    // test mode, and its status reads as cleared.
    assert_core();
    test_mode = 1'b1;
    ring_reset(6);
    u_ring.command(1'b1, 1'b1, 1'b0);
    u_ring.command(1'b1, 1'b1, 1'b0);
    u_ring.hold(4);
    status = '0;
    read_ring("with shifts in the first two cycles after a ring reset in test mode", default_config() >> 2, status,
              default_config());
    test_mode = 1'b0;
  endtask

  task automatic run_frame_lock();
    automatic status_t status;
    load_case("frames3");
    if (west_edge)
      fail("case frames3 needs a west neighbour");
    plan(frames);
    check_latency = 1'b1;

    // the west neighbour starts one frame ahead of our references
    west_lead = 1;
    west_jump_index = halo_frame;
    east_jump_index = 0;
    out_jump_index = vec_frame;
    hw_out_jump_index = 0;
    he_out_jump_index = 0;
    lock_start = vec_frame;
    allow_restart = 1'b1;
    restart_index = halo_frame;
    pulse_jumps(1'b1, 1'b1);
    bring_up(0);

    wait_for_output(2 * vec_frame + 600);
    status = '{frame_locked: 1'b1, restart_seen: 1'b1, default: 1'b0};
    read_ring("after the restart", case_config, status, case_config);
    finish_run();
    if (!hw_restarted || (!east_edge && !he_restarted))
      fail("a halo output never started the newer frame");
  endtask

  task automatic run_enable();
    load_case("edge_east");
    plan(frames);
    check_latency = 1'b1;
    check_order = 1'b1;
    bring_up(400);
    finish_run();
  endtask

  // CASES AT THE SOURCE RULE'S BOUNDS AND DIRECTED CASES
  // Each file gives a task that runs the tests it knows and says whether it
  // knew the name.
  `include "mbc_tb_live.svh"
  `include "mbc_tb_directed.svh"

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   run_stream("workload", 1'b1, 1'b1);
      "stalls":     run_stalls();
      "extremes":   run_late_halo("extremes");
      "edge_west":  run_stream("edge_west", 1'b0, 1'b1);
      "edge_east":  run_stream("edge_east", 1'b0, 1'b1);
      "bursts":     run_bursts();
      "lag":        run_lag();
`ifdef MBC_R4
      "lag_lead_2": begin
        lag_rows = 2;
        run_lag();
      end
`endif
      "ring":       run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "frame_lock": run_frame_lock();
      "enable":     run_enable();
      default: begin
        automatic bit known = 1'b0;
        live_test(test_name, known);
        if (!known)
          directed_test(test_name, known);
        if (!known)
          fail($sformatf("unknown test %s", test_name));
      end
    endcase
    pass();
  end

  // WATCHDOG
  initial begin
    #2ms;
    fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
  end

endmodule
