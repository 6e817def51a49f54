// Self-checking testbench of two abutted blocks against the generated cases.
module mbc_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REF_DEPTH = 8192;
  localparam int VEC_DEPTH = 8192;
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
    #4.61;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic               rst_n = 1'b0;
  logic               ring_rst_n = 1'b0;
  logic [1:0][159:0]  n_refa_data, n_refb_data;
  logic [1:0]         n_refa_sof, n_refa_sol, n_refa_valid, n_refa_ready;
  logic [1:0]         n_refb_sof, n_refb_sol, n_refb_valid, n_refb_ready;
  logic [1:0][1:0]    n_refa_fid, n_refb_fid, n_vec_fid, s_fid;
  logic [1:0][10:0]   n_vec_mvx, n_vec_mvy;
  logic [1:0][7:0]    n_vec_conf;
  logic [1:0][79:0]   n_vec_pix, s_pix;
  logic [1:0]         n_vec_sof, n_vec_sol, n_vec_valid, n_vec_ready;
  logic [1:0]         s_sof, s_sol, s_valid, s_ready;
  logic [1:0][15:0]   scan_out;
  logic [79:0]        hw_in_data, he_in_data, hw_out_data, he_out_data;
  logic               hw_in_ref, hw_in_sof, hw_in_sol, hw_in_valid, hw_in_ready;
  logic               he_in_ref, he_in_sof, he_in_sol, he_in_valid, he_in_ready;
  logic               hw_out_ref, hw_out_sof, hw_out_sol, hw_out_valid, hw_out_ready;
  logic               he_out_ref, he_out_sof, he_out_sol, he_out_valid, he_out_ready;
  logic [1:0]         hw_in_fid, he_in_fid, hw_out_fid, he_out_fid;
  logic               ring_in_data, ring_in_shift, ring_in_update;
  logic               ring_out_data, ring_out_shift, ring_out_update;

  mbc_pair dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .n_refa_data_0   (n_refa_data[0]),
    .n_refa_sof_0    (n_refa_sof[0]),
    .n_refa_sol_0    (n_refa_sol[0]),
    .n_refa_fid_0    (n_refa_fid[0]),
    .n_refa_valid_0  (n_refa_valid[0]),
    .n_refa_ready_0  (n_refa_ready[0]),
    .n_refb_data_0   (n_refb_data[0]),
    .n_refb_sof_0    (n_refb_sof[0]),
    .n_refb_sol_0    (n_refb_sol[0]),
    .n_refb_fid_0    (n_refb_fid[0]),
    .n_refb_valid_0  (n_refb_valid[0]),
    .n_refb_ready_0  (n_refb_ready[0]),
    .n_vec_mvx_0     (n_vec_mvx[0]),
    .n_vec_mvy_0     (n_vec_mvy[0]),
    .n_vec_conf_0    (n_vec_conf[0]),
    .n_vec_pix_0     (n_vec_pix[0]),
    .n_vec_sof_0     (n_vec_sof[0]),
    .n_vec_sol_0     (n_vec_sol[0]),
    .n_vec_fid_0     (n_vec_fid[0]),
    .n_vec_valid_0   (n_vec_valid[0]),
    .n_vec_ready_0   (n_vec_ready[0]),
    .scan_in_0       (16'h0),
    .s_pix_0         (s_pix[0]),
    .s_sof_0         (s_sof[0]),
    .s_sol_0         (s_sol[0]),
    .s_fid_0         (s_fid[0]),
    .s_valid_0       (s_valid[0]),
    .s_ready_0       (s_ready[0]),
    .scan_out_0      (scan_out[0]),
    .n_refa_data_1   (n_refa_data[1]),
    .n_refa_sof_1    (n_refa_sof[1]),
    .n_refa_sol_1    (n_refa_sol[1]),
    .n_refa_fid_1    (n_refa_fid[1]),
    .n_refa_valid_1  (n_refa_valid[1]),
    .n_refa_ready_1  (n_refa_ready[1]),
    .n_refb_data_1   (n_refb_data[1]),
    .n_refb_sof_1    (n_refb_sof[1]),
    .n_refb_sol_1    (n_refb_sol[1]),
    .n_refb_fid_1    (n_refb_fid[1]),
    .n_refb_valid_1  (n_refb_valid[1]),
    .n_refb_ready_1  (n_refb_ready[1]),
    .n_vec_mvx_1     (n_vec_mvx[1]),
    .n_vec_mvy_1     (n_vec_mvy[1]),
    .n_vec_conf_1    (n_vec_conf[1]),
    .n_vec_pix_1     (n_vec_pix[1]),
    .n_vec_sof_1     (n_vec_sof[1]),
    .n_vec_sol_1     (n_vec_sol[1]),
    .n_vec_fid_1     (n_vec_fid[1]),
    .n_vec_valid_1   (n_vec_valid[1]),
    .n_vec_ready_1   (n_vec_ready[1]),
    .scan_in_1       (16'h0),
    .s_pix_1         (s_pix[1]),
    .s_sof_1         (s_sof[1]),
    .s_sol_1         (s_sol[1]),
    .s_fid_1         (s_fid[1]),
    .s_valid_1       (s_valid[1]),
    .s_ready_1       (s_ready[1]),
    .scan_out_1      (scan_out[1]),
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
  // Arrays named west_ feed the west copy, east_ the east copy. The halo
  // arrays hold the outer links: hw_* of the west copy, he_* of the east copy.
  logic [127:0] west_meta [0:15];
  logic [127:0] east_meta [0:15];
  logic [163:0] west_refa [0:REF_DEPTH-1];
  logic [163:0] east_refa [0:REF_DEPTH-1];
  logic [163:0] west_refb [0:REF_DEPTH-1];
  logic [163:0] east_refb [0:REF_DEPTH-1];
  logic [113:0] west_vec [0:VEC_DEPTH-1];
  logic [113:0] east_vec [0:VEC_DEPTH-1];
  logic [83:0]  west_out [0:VEC_DEPTH-1];
  logic [83:0]  east_out [0:VEC_DEPTH-1];
  logic [84:0]  west_halo_in [0:HALO_DEPTH-1];
  logic [84:0]  east_halo_in [0:HALO_DEPTH-1];
  logic [84:0]  west_halo_out [0:HALO_DEPTH-1];
  logic [84:0]  east_halo_out [0:HALO_DEPTH-1];

  string       test_name;
  string       cases_folder = "tests/cases";
  int          seed = 1;
  int          ref_count, vec_count;
  int          ref_frame, vec_frame, halo_frame;   // beats per frame
  int          case_frames = 1;
  int          halo_count [2] = '{0, 0};           // outer link beats of each copy's case
  logic [1:0]  outer_edge = 2'b11;                 // the outer side of a copy is an edge
  logic [98:0] copy_config [2];

  function automatic int wrap(input int index, input int count);
    return (count > 0) ? index % count : 0;
  endfunction

  function automatic int frame_of(input int index, input int count);
    return (count > 0) ? index / count : 0;
  endfunction

  function automatic int smallest(input int first, input int second);
    return (first < second) ? first : second;
  endfunction

  function automatic int largest(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic logic fits(input logic [127:0] meta [0:15]);
    automatic int rows = 8 + 2 * int'(meta[0]);
    automatic int frame_beats = int'(meta[9]) * int'(meta[10]);
    return int'(meta[1]) == frame_beats * rows * 160 && int'(meta[2]) == frame_beats * 2560
           && meta[5] == meta[2] && meta[3] == 0 && meta[4] == 0 && meta[6] == 0 && meta[7] == 0
           && int'(meta[1]) <= REF_DEPTH && int'(meta[2]) <= VEC_DEPTH;
  endfunction

  // one frame of one band, with a halo link on each side that is no edge
  function automatic logic block_fits(input logic [127:0] meta [0:15]);
    automatic int rows = 8 + 2 * int'(meta[0]);
    automatic int west_beats = meta[8][1] ? 0 : rows * 32;
    automatic int east_beats = meta[8][2] ? 0 : rows * 32;
    return meta[9] == 1 && meta[10] == 1 && int'(meta[1]) == rows * 160 && int'(meta[2]) == 2560
           && meta[5] == meta[2] && int'(meta[3]) == west_beats && int'(meta[6]) == west_beats
           && int'(meta[4]) == east_beats && int'(meta[7]) == east_beats;
  endfunction

  // Suffix _0 is the west copy, _1 the east copy.
  task automatic load_case(input string name);
    automatic string prefix = {cases_folder, "/", name, "/"};
    $readmemh({prefix, "meta_0.hex"}, west_meta);
    $readmemh({prefix, "meta_1.hex"}, east_meta);
    if (!fits(west_meta) || !fits(east_meta) || west_meta[1] != east_meta[1] || west_meta[2] != east_meta[2])
      fail($sformatf("case %s: meta_0.hex and meta_1.hex must describe equal copies with idle outer halo links", name));
    ref_count = int'(west_meta[1]);
    vec_count = int'(west_meta[2]);
    case_frames = int'(west_meta[9]);
    ref_frame = int'(west_meta[10]) * (8 + 2 * int'(west_meta[0])) * 160;
    vec_frame = int'(west_meta[10]) * 2560;
    halo_frame = int'(west_meta[10]) * (8 + 2 * int'(west_meta[0])) * 32;
    halo_count = '{0, 0};
    copy_config[0] = west_meta[8][98:0];
    copy_config[1] = east_meta[8][98:0];
    if (copy_config[0][1] !== 1'b1 || copy_config[1][2] !== 1'b1)
      fail($sformatf("case %s: the west copy must be a west edge and the east copy an east edge", name));
    outer_edge = 2'b11;

    $readmemh({prefix, "refa_0.hex"}, west_refa);
    $readmemh({prefix, "refa_1.hex"}, east_refa);
    $readmemh({prefix, "refb_0.hex"}, west_refb);
    $readmemh({prefix, "refb_1.hex"}, east_refb);
    $readmemh({prefix, "vec_0.hex"}, west_vec);
    $readmemh({prefix, "vec_1.hex"}, east_vec);
    $readmemh({prefix, "out_0.hex"}, west_out);
    $readmemh({prefix, "out_1.hex"}, east_out);
    check_flags(name);
    $display("case %s: %0d vector beats in each copy", name, vec_count);
  endtask

  // Two block cases side by side, each an edge toward the seam, so the
  // outer halo links carry the cases' halo and the seam stays idle.
  task automatic load_copies(input string west_name, input string east_name);
    automatic string west_folder = {cases_folder, "/", west_name, "/"};
    automatic string east_folder = {cases_folder, "/", east_name, "/"};
    $readmemh({west_folder, "meta.hex"}, west_meta);
    $readmemh({east_folder, "meta.hex"}, east_meta);
    if (!block_fits(west_meta) || !block_fits(east_meta) || west_meta[0] != east_meta[0])
      fail($sformatf("cases %s and %s must each hold one frame of one band at the same REACH", west_name, east_name));
    copy_config[0] = west_meta[8][98:0];
    copy_config[1] = east_meta[8][98:0];
    if (copy_config[0][2] !== 1'b1 || copy_config[1][1] !== 1'b1)
      fail($sformatf("case %s must be an east edge and case %s a west edge", west_name, east_name));
    ref_count = int'(west_meta[1]);
    vec_count = int'(west_meta[2]);
    case_frames = 1;
    ref_frame = ref_count;
    vec_frame = vec_count;
    halo_frame = (8 + 2 * int'(west_meta[0])) * 32;
    halo_count[0] = int'(west_meta[3]);
    halo_count[1] = int'(east_meta[4]);
    outer_edge = {copy_config[1][2], copy_config[0][1]};

    $readmemh({west_folder, "refa.hex"}, west_refa);
    $readmemh({east_folder, "refa.hex"}, east_refa);
    $readmemh({west_folder, "refb.hex"}, west_refb);
    $readmemh({east_folder, "refb.hex"}, east_refb);
    $readmemh({west_folder, "vec.hex"}, west_vec);
    $readmemh({east_folder, "vec.hex"}, east_vec);
    $readmemh({west_folder, "out.hex"}, west_out);
    $readmemh({east_folder, "out.hex"}, east_out);
    $readmemh({west_folder, "hw_in.hex"}, west_halo_in);
    $readmemh({west_folder, "hw_out.hex"}, west_halo_out);
    $readmemh({east_folder, "he_in.hex"}, east_halo_in);
    $readmemh({east_folder, "he_out.hex"}, east_halo_out);
    check_flags({west_name, " and ", east_name});
    $display("cases %s (west copy) and %s (east copy): %0d vector beats, %0d and %0d outer halo beats",
             west_name, east_name, vec_count, halo_count[0], halo_count[1]);
  endtask

  // sol on the first beat of each row, sof on the first beat of each frame
  function automatic logic flags_fit(input int index, input logic sol, input logic sof, input int row_beats,
                                     input int frame_beats);
    return sol === (index % row_beats == 0) && sof === (index % frame_beats == 0);
  endfunction

  task automatic check_flags(input string name);
    for (int i = 0; i < ref_count; i++)
      if (!flags_fit(i, west_refa[i][161], west_refa[i][160], 160, ref_frame) || !flags_fit(i, east_refa[i][161], east_refa[i][160], 160, ref_frame)
          || !flags_fit(i, west_refb[i][161], west_refb[i][160], 160, ref_frame) || !flags_fit(i, east_refb[i][161], east_refb[i][160], 160, ref_frame))
        fail($sformatf("case %s: reference beat %0d has its sol or sof where no row or frame starts", name, i));
    for (int i = 0; i < vec_count; i++)
      if (!flags_fit(i, west_vec[i][111], west_vec[i][110], 320, vec_frame) || !flags_fit(i, east_vec[i][111], east_vec[i][110], 320, vec_frame)
          || !flags_fit(i, west_out[i][81], west_out[i][80], 320, vec_frame) || !flags_fit(i, east_out[i][81], east_out[i][80], 320, vec_frame))
        fail($sformatf("case %s: vector or output beat %0d has its sol or sof where no row or frame starts", name, i));
    for (int i = 0; i < halo_count[0]; i++)
      if (!flags_fit(i, west_halo_in[i][82], west_halo_in[i][81], 32, halo_frame)
          || !flags_fit(i, west_halo_out[i][82], west_halo_out[i][81], 32, halo_frame))
        fail($sformatf("case %s: west halo beat %0d has its sol or sof where no row or frame starts", name, i));
    for (int i = 0; i < halo_count[1]; i++)
      if (!flags_fit(i, east_halo_in[i][82], east_halo_in[i][81], 32, halo_frame)
          || !flags_fit(i, east_halo_out[i][82], east_halo_out[i][81], 32, halo_frame))
        fail($sformatf("case %s: east halo beat %0d has its sol or sof where no row or frame starts", name, i));
  endtask

  // Status bits, chain 99 upward
  typedef struct packed {
    logic restart_seen;
    logic sync_error;
    logic frame_locked;
    logic cfg_waiting;
    logic update_lost;
  } status_t;

  // STREAMS
  // A run may repeat the case, each repeat a frame further on: the fid of
  // every beat grows by the case's frame count per repeat. lead[copy] puts a
  // copy's streams that many repeats ahead of the other's.
  int   gap_percent = 0;
  int   stall_percent = 0;
  int   halo_gap_percent = 0;
  int   halo_stall_percent = 0;
  int   refa_lag_percent [2] = '{0, 0};       // gaps of one copy's stream on top of the common ones
  int   refb_lag_percent [2] = '{0, 0};
  int   halo_lag_percent [2] = '{0, 0};
  int   lead [2] = '{0, 0};
  int   ref_end [2] = '{0, 0};
  int   vec_end [2] = '{0, 0};
  int   out_end [2] = '{0, 0};
  int   halo_end [2] = '{0, 0};
  int   vec_hold [2] = '{NEVER, NEVER};
  int   bad_sol_index [2] = '{NEVER, NEVER};   // vector sent with its sol inverted
  int   lock_start [2] = '{0, 0};              // running vector index of the locked frame's sof
  int   out_jump_index [2] = '{0, 0};
  int   halo_jump_index [2] = '{0, 0};
  logic source_jump = 1'b0;
  logic sink_jump = 1'b0;
  logic check_latency = 1'b1;
  logic checking_x = 1'b0;
  int   last_progress = 0;
  int   latency_max = 0;
  int   out_index [2];
  int   halo_in_index [2];
  int   halo_out_index [2];

  logic [1:0][84:0] outer_in_word;
  logic [1:0]       outer_in_valid;
  logic [1:0]       outer_in_ready;
  logic [1:0][84:0] outer_out_word;
  logic [1:0]       outer_out_valid;
  logic [1:0]       outer_out_ready;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    int           refa_index, refb_index, vec_index;
    int           refa_sof_cycle = NEVER;
    int           refa_sof_frame = -1;
    int           vec_open_frame, halo_open_frame;
    int           vec_limit, halo_limit;
    int           vec_cycle [0:VEC_DEPTH-1];
    logic [163:0] refa_case, refb_case, refa_beat, refb_beat, refa_word, refb_word;
    logic [113:0] vec_case, vec_beat, vec_word;
    logic [83:0]  out_case, out_expected;
    logic [84:0]  halo_case, halo_beat, halo_expected_case, halo_expected;
    logic [3:0]   vec_ready_history = '0;
    logic         vec_locked = 1'b0;

    if (copy == 0) begin : g_west
      assign refa_case = west_refa[wrap(refa_index, ref_count)];
      assign refb_case = west_refb[wrap(refb_index, ref_count)];
      assign vec_case = west_vec[wrap(vec_index, vec_count)];
      assign out_case = west_out[wrap(out_index[copy], vec_count)];
      assign halo_case = west_halo_in[wrap(halo_in_index[copy], halo_count[copy])];
      assign halo_expected_case = west_halo_out[wrap(halo_out_index[copy], halo_count[copy])];
    end else begin : g_east
      assign refa_case = east_refa[wrap(refa_index, ref_count)];
      assign refb_case = east_refb[wrap(refb_index, ref_count)];
      assign vec_case = east_vec[wrap(vec_index, vec_count)];
      assign out_case = east_out[wrap(out_index[copy], vec_count)];
      assign halo_case = east_halo_in[wrap(halo_in_index[copy], halo_count[copy])];
      assign halo_expected_case = east_halo_out[wrap(halo_out_index[copy], halo_count[copy])];
    end

    // repeats of the case move the fid on
    assign refa_beat = {refa_case[163:162] + 2'((frame_of(refa_index, ref_count) + lead[copy]) * case_frames),
                        refa_case[161:0]};
    assign refb_beat = {refb_case[163:162] + 2'((frame_of(refb_index, ref_count) + lead[copy]) * case_frames),
                        refb_case[161:0]};
    assign vec_beat = {vec_case[113:112] + 2'((frame_of(vec_index, vec_count) + lead[copy]) * case_frames),
                       vec_case[111] ^ (vec_index == bad_sol_index[copy]), vec_case[110:0]};
    assign out_expected = {out_case[83:82] + 2'((frame_of(out_index[copy], vec_count) + lead[copy]) * case_frames),
                           out_case[81] ^ (out_index[copy] == bad_sol_index[copy]), out_case[80:0]};
    assign halo_beat = {halo_case[84:83]
                        + 2'((frame_of(halo_in_index[copy], halo_count[copy]) + lead[copy]) * case_frames),
                        halo_case[82:0]};
    assign halo_expected = {halo_expected_case[84:83]
                            + 2'((frame_of(halo_out_index[copy], halo_count[copy]) + lead[copy]) * case_frames),
                            halo_expected_case[82:0]};

    // Vectors and the outer neighbour's halo follow the reference sof of
    // their frame, as at the chip.
    always_ff @(posedge clk)
      if (n_refa_valid[copy] && n_refa_ready[copy] && n_refa_sof[copy]) begin
        refa_sof_cycle <= cycle;
        refa_sof_frame <= frame_of(refa_index, ref_frame);
      end

    assign vec_open_frame = (cycle - refa_sof_cycle >= 64) ? refa_sof_frame : refa_sof_frame - 1;
    assign halo_open_frame = (cycle - refa_sof_cycle >= 8) ? refa_sof_frame : refa_sof_frame - 1;
    assign vec_limit = smallest(smallest(vec_end[copy], vec_hold[copy]), (vec_open_frame + 1) * vec_frame);
    assign halo_limit = smallest(halo_end[copy], (halo_open_frame + 1) * halo_frame);

    mbc_tb_source #(.WIDTH(164)) u_refa (
      .clk (clk), .seed (seed + 11 + 100 * copy), .gap_percent (largest(gap_percent, refa_lag_percent[copy])),
      .limit (ref_end[copy]),
      .beat (refa_beat), .index (refa_index), .data (refa_word), .valid (n_refa_valid[copy]), .ready (n_refa_ready[copy])
    );

    mbc_tb_source #(.WIDTH(164)) u_refb (
      .clk (clk), .seed (seed + 23 + 100 * copy), .gap_percent (largest(gap_percent, refb_lag_percent[copy])),
      .limit (ref_end[copy]),
      .beat (refb_beat), .index (refb_index), .data (refb_word), .valid (n_refb_valid[copy]), .ready (n_refb_ready[copy])
    );

    mbc_tb_source #(.WIDTH(114)) u_vec (
      .clk (clk), .seed (seed + 37 + 100 * copy), .gap_percent (gap_percent), .limit (vec_limit),
      .beat (vec_beat), .index (vec_index), .data (vec_word), .valid (n_vec_valid[copy]), .ready (n_vec_ready[copy])
    );

    mbc_tb_sink #(.NAME(copy == 0 ? "west copy output" : "east copy output")) u_south (
      .clk (clk), .cycle (cycle), .seed (seed + 67 + 100 * copy), .stall_percent (stall_percent), .flush (!rst_n),
      .jump (sink_jump), .jump_index (out_jump_index[copy]), .limit (out_end[copy]),
      .got ({s_fid[copy], s_sol[copy], s_sof[copy], s_pix[copy]}), .valid (s_valid[copy]), .ready (s_ready[copy]),
      .expected (out_expected), .index (out_index[copy])
    );

    // outer halo link: the west copy's hw_*, the east copy's he_*
    mbc_tb_halo_source u_outer_source (
      .clk (clk), .seed (seed + 41 + 100 * copy), .gap_percent (largest(halo_gap_percent, halo_lag_percent[copy])),
      .active (rst_n && !outer_edge[copy]),
      .limit (halo_limit), .jump (source_jump), .jump_index (halo_jump_index[copy]),
      .beat (halo_beat), .index (halo_in_index[copy]), .data (outer_in_word[copy]), .valid (outer_in_valid[copy]),
      .ready (outer_in_ready[copy])
    );

    mbc_tb_halo_sink #(.NAME(copy == 0 ? "west halo output" : "east halo output")) u_outer_sink (
      .clk (clk), .cycle (cycle), .seed (seed + 71 + 100 * copy), .stall_percent (halo_stall_percent),
      .flush (!rst_n), .idle_side (outer_edge[copy]), .jump (sink_jump), .jump_index (halo_jump_index[copy]),
      .allow_restart (1'b0), .restart_index (0), .limit (halo_end[copy]),
      .got (outer_out_word[copy]), .valid (outer_out_valid[copy]), .ready (outer_out_ready[copy]),
      .expected (halo_expected), .restart_beat (85'h0), .index (halo_out_index[copy]), .restarted ()
    );

    assign {n_refa_fid[copy], n_refa_sol[copy], n_refa_sof[copy], n_refa_data[copy]} = refa_word;
    assign {n_refb_fid[copy], n_refb_sol[copy], n_refb_sof[copy], n_refb_data[copy]} = refb_word;
    assign {n_vec_fid[copy], n_vec_sol[copy], n_vec_sof[copy], n_vec_pix[copy], n_vec_conf[copy], n_vec_mvy[copy],
            n_vec_mvx[copy]} = vec_word;

    // PROTOCOL AND LATENCY
    always_ff @(posedge clk) begin
      vec_ready_history <= {vec_ready_history[2:0], n_vec_ready[copy]};
      if (!rst_n) begin
        vec_locked <= 1'b0;
      end else if (vec_locked) begin
        if (n_vec_ready[copy] && |vec_ready_history)
          fail($sformatf("n_vec_ready_%0d high twice within five cycles at cycle %0d", copy, cycle));
      end else if (n_vec_valid[copy] && n_vec_ready[copy] && vec_index == lock_start[copy]) begin
        vec_locked <= 1'b1;
        vec_ready_history <= 4'b0001;
      end

      if (n_vec_valid[copy] && n_vec_ready[copy])
        vec_cycle[vec_index % VEC_DEPTH] <= cycle;
      if (rst_n && s_valid[copy] && s_ready[copy] && out_index[copy] < out_end[copy]) begin
        automatic int latency = cycle - vec_cycle[out_index[copy] % VEC_DEPTH];
        if (check_latency && latency > LATENCY_LIMIT)
          fail($sformatf("copy %0d output beat %0d at cycle %0d came %0d cycles after its vector",
                         copy, out_index[copy], cycle, latency));
        if (latency > latency_max)
          latency_max <= latency;
      end
    end
  end

  // EDGE SIDES
  // The outer side of an edge copy must ignore its halo input. Runs with
  // edge_noise drive it with random beats and a random ready instead of the
  // chip's tie-off.
  logic        edge_noise = 1'b0;
  logic [95:0] noise = '0;
  logic [31:0] noise_state = 32'h5851f42d;

  always_ff @(posedge clk) begin
    automatic logic [31:0] random = noise_state;
    random ^= random << 13;
    random ^= random >> 17;
    random ^= random << 5;
    noise_state <= random;
    noise <= {noise[63:0], random};
  end

  assign {hw_in_fid, hw_in_sol, hw_in_sof, hw_in_ref, hw_in_data}
    = outer_edge[0] ? (edge_noise ? noise[84:0] : 85'h0) : outer_in_word[0];
  assign {he_in_fid, he_in_sol, he_in_sof, he_in_ref, he_in_data}
    = outer_edge[1] ? (edge_noise ? noise[84:0] : 85'h0) : outer_in_word[1];
  assign hw_in_valid = outer_edge[0] ? edge_noise && noise[90] : outer_in_valid[0];
  assign he_in_valid = outer_edge[1] ? edge_noise && noise[91] : outer_in_valid[1];
  assign hw_out_ready = outer_edge[0] ? !edge_noise || noise[92] : outer_out_ready[0];
  assign he_out_ready = outer_edge[1] ? !edge_noise || noise[93] : outer_out_ready[1];
  assign outer_in_ready = {he_in_ready, hw_in_ready};
  assign outer_out_word[0] = {hw_out_fid, hw_out_sol, hw_out_sof, hw_out_ref, hw_out_data};
  assign outer_out_word[1] = {he_out_fid, he_out_sol, he_out_sof, he_out_ref, he_out_data};
  assign outer_out_valid = {he_out_valid, hw_out_valid};

  mbc_tb_ring #(.DELAY(4)) u_ring (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .ring_in_data (ring_in_data), .ring_in_shift (ring_in_shift), .ring_in_update (ring_in_update),
    .ring_out_data (ring_out_data), .ring_out_shift (ring_out_shift), .ring_out_update (ring_out_update)
  );

  // PROTOCOL
  int   reset_edges = 0;                  // clk edges since the core reset asserted
  int   release_edges = 0;                // clk edges since rst_n rose
  logic expect_idle = 1'b0;
  logic [11:0] handshakes;

  assign handshakes = {n_refa_valid & n_refa_ready, n_refb_valid & n_refb_ready, n_vec_valid & n_vec_ready,
                       s_valid & s_ready, outer_in_valid & ~outer_edge, outer_out_valid};

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    release_edges <= rst_n ? release_edges + 1 : 0;

    // The reset acts two edges after it asserts and ends at the second edge
    // after rst_n rises, so the outputs are still low at the third.
    if (((!rst_n && reset_edges >= 2) || (rst_n && release_edges < 3))
        && (|{n_refa_ready, n_refb_ready, n_vec_ready, s_valid, hw_in_ready, he_in_ready, hw_out_valid, he_out_valid}))
      fail($sformatf("a ready or valid is high at cycle %0d during core reset or the first cycle after it", cycle));
    if (expect_idle && (|{n_refa_ready, n_refb_ready, n_vec_ready, s_valid, hw_in_ready, he_in_ready, hw_out_valid,
                          he_out_valid}))
      fail($sformatf("a ready or valid is high at cycle %0d while enable is 0", cycle));
    if (checking_x && $isunknown({n_refa_ready, n_refb_ready, n_vec_ready, s_valid, hw_in_ready, he_in_ready,
                                  hw_out_valid, he_out_valid}))
      fail($sformatf("a control output is unknown at cycle %0d", cycle));

    if (rst_n && ((outer_edge[0] && hw_in_ready) || (outer_edge[1] && he_in_ready)))
      fail($sformatf("the halo input ready of an edge side is high at cycle %0d", cycle));

    if (|handshakes)
      last_progress <= cycle;
    if (cycle - last_progress > 40000)
      fail($sformatf("no progress for 40000 cycles at cycle %0d: outputs %0d and %0d of %0d and %0d",
                     cycle, out_index[0], out_index[1], out_end[0], out_end[1]));
  end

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

  // phase and weight_a inverted, which would change every output
  function automatic logic [98:0] decoy_of(input logic [98:0] value);
    return value ^ {80'h0, 16'hffff, 3'b000};
  endfunction

  function automatic logic [255:0] pair_chain(input logic [98:0] west, input logic [98:0] east);
    return {48'b0, 5'b0, west, 5'b0, east};
  endfunction

  // The east copy's chain lies at the end of the ring, so its bits go in first.
  task automatic read_ring(input string what, input logic [98:0] west_expected, input logic [98:0] east_expected,
                           input status_t west_status, input status_t east_status,
                           input logic [98:0] west_refill, input logic [98:0] east_refill);
    automatic logic [255:0] bits;
    automatic int           bits_seen;
    u_ring.read(208, pair_chain(west_refill, east_refill), bits, bits_seen);
    if (bits_seen != 208)
      fail($sformatf("ring read back %s: %0d of 208 bits came out", what, bits_seen));
    if (bits[98:0] !== east_expected || bits[202:104] !== west_expected)
      fail($sformatf("ring read back %s: configurations %h (west) and %h (east), expected %h and %h",
                     what, bits[202:104], bits[98:0], west_expected, east_expected));
    if (bits[207:203] !== west_status || bits[103:99] !== east_status)
      fail($sformatf("ring read back %s: status %b (west) and %b (east), expected %b and %b (restart_seen, sync_error, frame_locked, cfg_waiting, update_lost)",
                     what, bits[207:203], bits[103:99], west_status, east_status));
    $display("ring read back %s at cycle %0d: status %b and %b", what, cycle, bits[207:203], bits[103:99]);
  endtask

  task automatic read_copies(input string what, input status_t west_status, input status_t east_status);
    read_ring(what, copy_config[0], copy_config[1], west_status, east_status, copy_config[0], copy_config[1]);
  endtask

  task automatic write_ring(input logic [98:0] west, input logic [98:0] east);
    u_ring.write(pair_chain(west, east), 208);
    u_ring.update();
    u_ring.hold(12);
  endtask

  // RUN STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for_outputs(input int west_index, input int east_index);
    while (out_index[0] < west_index || out_index[1] < east_index)
      @(negedge clk);
  endtask

  task automatic plan(input int copy, input int repeats);
    ref_end[copy] = repeats * ref_count;
    vec_end[copy] = repeats * vec_count;
    out_end[copy] = repeats * vec_count;
    halo_end[copy] = repeats * halo_count[copy];
  endtask

  task automatic pulse_jumps(input logic sources, input logic sinks);
    @(negedge clk);
    source_jump = sources;
    sink_jump = sinks;
    @(negedge clk);
    source_jump = 1'b0;
    sink_jump = 1'b0;
  endtask

  // Both copies come up with enable 0 and take their configurations in one update.
  task automatic bring_up();
    automatic realtime start;
    u_ring.hold(5);
    ring_rst_n = 1'b1;
    u_ring.hold(4);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    expect_idle = 1'b1;
    checking_x = 1'b1;
    u_ring.write(pair_chain(copy_config[0], copy_config[1]), 208);
    u_ring.command(1'b0, 1'b0, 1'b1);
    start = $realtime;
    expect_idle = 1'b0;
    u_ring.command(1'b0, 1'b0, 1'b0);
    while (!(&n_refa_ready && &n_refb_ready)) begin
      @(negedge clk);
      if ($realtime - start > 10 * RING_PERIOD_NS + 20 * period_ns)
        fail("the readies of both copies did not rise after the update");
    end
  endtask

  task automatic assert_core();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic release_core();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Both copies relock on the frame of their next reference sof, so the
  // checkers move to its start.
  task automatic relock(input int last_frame);
    for (int copy = 0; copy < 2; copy++) begin
      automatic int target_a = (g_copy_index(copy, 0) + ref_frame - 1) / ref_frame;
      automatic int target_b = (g_copy_index(copy, 1) + ref_frame - 1) / ref_frame;
      if (target_a != target_b || target_a > last_frame)
        fail($sformatf("bench: references of copy %0d at beats %0d/%0d do not lead into one frame up to %0d at the reset",
                       copy, g_copy_index(copy, 0), g_copy_index(copy, 1), last_frame));
      out_jump_index[copy] = target_a * vec_frame;
      halo_jump_index[copy] = target_a * halo_frame;
      lock_start[copy] = target_a * vec_frame;
      $display("core reset at cycle %0d: copy %0d relocks on frame %0d, output at %0d", cycle, copy, target_a,
               out_index[copy]);
    end
    pulse_jumps(1'b1, 1'b1);
  endtask

  function automatic int g_copy_index(input int copy, input int reference);
    if (copy == 0)
      return reference == 0 ? g_copy[0].refa_index : g_copy[0].refb_index;
    return reference == 0 ? g_copy[1].refa_index : g_copy[1].refb_index;
  endfunction

  task automatic core_reset(input int cycles, input int last_frame);
    assert_core();
    wait_cycles(cycles);
    relock(last_frame);
    release_core();
  endtask

  // Called as rst_n rises. The reset ends at the second clk edge after
  // that, and the beats on offer in the next cycle wait for the readies,
  // which must rise within four ring_clk and 20 clk cycles.
  task automatic expect_readies(input string what);
    automatic realtime start;
    automatic realtime bound = 4 * RING_PERIOD_NS + 20 * period_ns;
    automatic logic [5:0] seen = {outer_edge, 4'b0000};
    repeat (2) @(posedge clk);
    start = $realtime;
    @(negedge clk);
    if (!(&n_refa_valid && &n_refb_valid))
      fail($sformatf("bench: no reference beats on offer in the first cycle after %s", what));
    while (seen != 6'b111111 && $realtime - start < 20 * bound) begin
      @(posedge clk);
      seen |= {he_in_ready, hw_in_ready, n_refb_ready, n_refa_ready};
    end
    if ($realtime - start > bound)
      fail($sformatf("readies %b (he_in, hw_in, refb, refa) all high only %0.1f ns after %s, limit %0.1f ns",
                     seen, $realtime - start, what, bound));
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

  task automatic finish_run();
    for (int copy = 0; copy < 2; copy++)
      while (out_index[copy] < out_end[copy] || halo_in_index[copy] < halo_end[copy]
             || halo_out_index[copy] < halo_end[copy] || g_copy_index(copy, 0) < ref_end[copy]
             || g_copy_index(copy, 1) < ref_end[copy])
        @(negedge clk);
    wait_cycles(300);
    if (|{s_valid, hw_out_valid, he_out_valid})
      fail($sformatf("output still valid at cycle %0d after the last expected beat", cycle));
    $display("checked %0d and %0d output beats, %0d west and %0d east halo beats, latency at most %0d cycles",
             out_end[0], out_end[1], halo_end[0], halo_end[1], latency_max);
  endtask

  // TESTS
  task automatic run_pair(input string name);
    automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
    load_case(name);
    plan(0, 1);
    plan(1, 1);
    check_latency = stall_percent == 0;
    bring_up();

    wait_for_outputs(600, 600);
    read_copies("in traffic", status, status);
    finish_run();
  endtask

  // Each copy runs a block case whose inner side is an edge, so both outer
  // halo links carry traffic in both directions for two frames.
  task automatic start_edges();
    load_copies("edge_east", "edge_west");
    plan(0, 2);
    plan(1, 2);
    bring_up();
  endtask

  task automatic finish_edges();
    automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
    wait_for_outputs(vec_frame + 600, vec_frame + 600);
    read_copies("in the second frame", status, status);
    finish_run();
  endtask

  // Gaps and back-pressure change every 1500 cycles. A level of 100 pauses
  // an outer neighbour's halo for a whole phase.
  task automatic vary_levels();
    automatic logic [31:0] random = 32'h2c1b3c6d ^ seed;
    automatic int          levels [4] = '{0, 20, 50, 80};
    automatic int          halo_levels [4] = '{0, 30, 80, 100};
    forever begin
      random ^= random << 13;
      random ^= random >> 17;
      random ^= random << 5;
      gap_percent = levels[random[1:0]];
      stall_percent = levels[random[5:4]];
      halo_gap_percent = halo_levels[random[3:2]];
      halo_stall_percent = levels[random[7:6]];
      wait_cycles(1500);
    end
  endtask

  // One stream at a time runs far behind the others. With its east side an
  // edge, the west copy's reference B is held back by A only over the first
  // eight beats of a row, so while A lags, B can finish rows that A is still
  // writing, and the rows of both must gate the groups.
  task automatic lag_streams();
    forever
      for (int copy = 0; copy < 2; copy++) begin
        refa_lag_percent[copy] = 95;
        wait_cycles(4000);
        refa_lag_percent[copy] = 0;
        refb_lag_percent[copy] = 95;
        wait_cycles(4000);
        refb_lag_percent[copy] = 0;
        halo_lag_percent[copy] = 95;
        wait_cycles(4000);
        halo_lag_percent[copy] = 0;
      end
  endtask

  task automatic run_lag();
    start_edges();
    fork
      finish_edges();
      lag_streams();
    join_any
    disable fork;
  endtask

  task automatic run_edges(input logic stalls);
    check_latency = !stalls;
    if (stalls) begin
      fork
        begin
          start_edges();
          finish_edges();
        end
        vary_levels();
      join_any
      disable fork;
    end else begin
      start_edges();
      finish_edges();
    end
  endtask

  // Two updates in mid-frame, the latest applying from the next vector sof,
  // then one more while the crossing is still busy, which is lost. A ring
  // reset in the next frame then returns both chains to their defaults and
  // leaves the working configurations in use.
  task automatic run_ring();
    automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
    load_case("pair_default");
    plan(0, 2);
    plan(1, 2);
    edge_noise = 1'b1;
    bring_up();

    wait_for_outputs(200, 200);
    vec_hold = '{vec_frame, vec_frame};
    write_ring(decoy_of(copy_config[0]), decoy_of(copy_config[1]));
    u_ring.write(pair_chain(copy_config[0], copy_config[1]), 208);
    u_ring.update();
    u_ring.update();
    u_ring.hold(20);
    status = '{frame_locked: 1'b1, cfg_waiting: 1'b1, update_lost: 1'b1, default: 1'b0};
    read_copies("after the updates", status, status);
    if (out_index[0] >= vec_frame - 320 || out_index[1] >= vec_frame - 320)
      fail("bench: the updates took up most of frame 0");
    vec_hold = '{NEVER, NEVER};

    wait_for_outputs(vec_frame + 600, vec_frame + 600);
    status = '{frame_locked: 1'b1, update_lost: 1'b1, default: 1'b0};
    read_copies("in frame 1", status, status);

    ring_reset(6);
    u_ring.hold(4);
    status = '{frame_locked: 1'b1, default: 1'b0};
    read_ring("after a ring reset", default_config(), default_config(), status, status, default_config(),
              default_config());
    finish_run();
  endtask

  // Status and resets of both copies in mid-traffic.
  task automatic run_resets();
    automatic status_t locked = '{frame_locked: 1'b1, default: 1'b0};
    automatic status_t status;
    load_case("pair_default");
    plan(0, 3);
    plan(1, 3);
    edge_noise = 1'b1;
    bring_up();

    // A west vector with sol in mid-row sets sync_error in that copy alone,
    // and its output beat carries that sol.
    wait_for_outputs(600, 600);
    bad_sol_index[0] = g_copy[0].vec_index + 1;
    if (bad_sol_index[0] % 320 == 0)
      bad_sol_index[0]++;
    wait_for_outputs(bad_sol_index[0] + 1, 0);
    u_ring.hold(4);
    status = '{frame_locked: 1'b1, sync_error: 1'b1, default: 1'b0};
    read_copies("after a west vector with sol in mid-row", status, locked);

    // core reset alone, both copies relocking on frame 1
    core_reset(8, 1);
    expect_readies("a core reset in mid-traffic");
    wait_for_outputs(vec_frame + 600, vec_frame + 600);
    read_copies("after the core reset", locked, locked);

    // Both resets, with the ring programmed while the core is held in reset.
    // The first update waits for the core, the second is lost.
    assert_core();
    ring_reset(6);
    u_ring.hold(4);
    write_ring(copy_config[0], copy_config[1]);
    write_ring(decoy_of(copy_config[0]), decoy_of(copy_config[1]));
    relock(2);
    release_core();
    expect_readies("a core reset with the ring programmed during it");

    wait_for_outputs(2 * vec_frame + 600, 2 * vec_frame + 600);
    status = '{frame_locked: 1'b1, update_lost: 1'b1, default: 1'b0};
    read_ring("after programming during the core reset", decoy_of(copy_config[0]), decoy_of(copy_config[1]),
              status, status, copy_config[0], copy_config[1]);
    finish_run();
  endtask

  // The east copy starts a frame ahead. Its halo makes the west copy give up
  // its first frame through a restart, and the east copy discards the west
  // copy's older halo.
  task automatic run_restart();
    automatic status_t restarted = '{frame_locked: 1'b1, restart_seen: 1'b1, default: 1'b0};
    automatic status_t locked = '{frame_locked: 1'b1, default: 1'b0};
    load_case("pair_default");
    lead = '{0, 1};
    plan(0, 2);
    plan(1, 1);
    out_jump_index = '{vec_frame, 0};
    lock_start = '{vec_frame, 0};
    pulse_jumps(1'b0, 1'b1);
    edge_noise = 1'b1;
    bring_up();

    wait_for_outputs(vec_frame + 600, 600);
    read_copies("after the restart", restarted, locked);
    finish_run();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "pair";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "pair":               run_pair("pair_default");
      "pair_stalls": begin
        gap_percent = 25;
        stall_percent = 30;
        run_pair("pair_default");
      end
      "outer_edges":        run_edges(1'b0);
      "outer_edges_stalls": run_edges(1'b1);
      "outer_edges_lag":    run_lag();
      "ring":               run_ring();
      "resets":             run_resets();
      "restart":            run_restart();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
  end

endmodule
