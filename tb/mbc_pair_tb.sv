// Self-checking testbench of two abutted blocks against the generated cases.
module mbc_pair_tb;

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
    #4.61;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic               rst_n = 1'b1;
  logic               ring_rst_n = 1'b0;

  // The core reset falls 1 ps into the run. Held low from time zero it makes no event, so
  // a random start state would stay in the reset synchronizer until the first clk edge, and
  // the readies would take beats before the reset reached them.
  initial #1ps rst_n = 1'b0;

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

`ifdef MBC_R4
  mbc_pair_r4 dut (
`else
  mbc_pair dut (
`endif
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
  logic [83:0]  west_out_fill [0:VEC_DEPTH-1];    // outputs with the seam side filled, where a case has them
  logic [83:0]  east_out_fill [0:VEC_DEPTH-1];
  logic [84:0]  west_halo_in [0:HALO_DEPTH-1];
  logic [84:0]  east_halo_in [0:HALO_DEPTH-1];
  logic [84:0]  west_halo_out [0:HALO_DEPTH-1];
  logic [84:0]  east_halo_out [0:HALO_DEPTH-1];

  string       test_name;
  string       cases_folder = "tests/cases";
`ifdef MBC_R4
  localparam string CASE_SUFFIX = "_r4";  // the derivative's own cases
`endif
  int          seed = 1;
  int          ref_count, vec_count;
  int          ref_frame, vec_frame, halo_frame;   // beats per frame
  int          case_frames = 1;
  int          case_bands = 1;
  int          frame_first_band [0:15] = '{default: 0};  // first band of each frame of the case
`ifdef MBC_R4
  int          band_rows = 16;                     // delivered rows per band
`else
  int          band_rows = 14;                     // delivered rows per band
`endif
  int          halo_count [2] = '{0, 0};           // outer link beats of each copy's case
  logic [1:0]  outer_edge = 2'b11;                 // the outer side of a copy is an edge
  logic [98:0] copy_config [2];

  // A negative index lies in the repeats before the first, as a reference
  // that starts a frame early reads them.
  function automatic int wrap(input int index, input int count);
    return (count > 0) ? ((index % count) + count) % count : 0;
  endfunction

  function automatic int frame_of(input int index, input int count);
    return (count > 0) ? (index - wrap(index, count)) / count : 0;
  endfunction

  function automatic int smallest(input int first, input int second);
    return (first < second) ? first : second;
  endfunction

  function automatic int largest(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s: %s", test_name, reason);
    $finish;
  endtask

  // Frames that differ in size have their bands listed after the first
  // frame's.
  function automatic int bands_in(input logic [127:0] meta [0:15]);
    automatic int bands = 0;
    if (meta[11] === '1)
      return int'(meta[9]) * int'(meta[10]);
    for (int frame = 0; frame < int'(meta[9]) && frame < 5; frame++)
      bands += int'(meta[11 + frame]);
    return bands;
  endfunction

  // no seam streams, and an outer halo link that is idle on an edge and
  // carries every row otherwise
  function automatic logic fits(input logic [127:0] meta [0:15], input int copy);
    automatic int   rows = 8 + 2 * int'(meta[0]);
    automatic int   frame_beats = bands_in(meta);
    automatic int   outer_in = (copy == 0) ? int'(meta[3]) : int'(meta[4]);
    automatic int   outer_out = (copy == 0) ? int'(meta[6]) : int'(meta[7]);
    automatic int   seam = (copy == 0) ? int'(meta[4]) + int'(meta[7]) : int'(meta[3]) + int'(meta[6]);
    automatic logic outer_is_edge = meta[8][1 + copy];
    return int'(meta[1]) == frame_beats * rows * 160 && int'(meta[2]) == frame_beats * 2560
           && meta[5] == meta[2] && seam == 0 && outer_out == outer_in
           && outer_in == (outer_is_edge ? 0 : frame_beats * rows * 32)
           && int'(meta[1]) <= REF_DEPTH && int'(meta[2]) <= VEC_DEPTH && outer_in <= HALO_DEPTH;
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
`ifdef MBC_R4
    automatic string prefix = {cases_folder, "/", name, CASE_SUFFIX, "/"};
`else
    automatic string prefix = {cases_folder, "/", name, "/"};
`endif
    automatic int    frame_bands;
    // Lines that a meta file leaves out read as all ones, which no count takes. An x would do in
    // four states, but the sign-off simulator has two.
    west_meta = '{default: '1};
    east_meta = '{default: '1};
    $readmemh({prefix, "meta_0.hex"}, west_meta);
    $readmemh({prefix, "meta_1.hex"}, east_meta);
    if (!fits(west_meta, 0) || !fits(east_meta, 1) || west_meta[1] != east_meta[1] || west_meta[2] != east_meta[2])
      fail($sformatf("case %s: meta_0.hex and meta_1.hex must describe equal copies without seam streams", name));
    ref_count = int'(west_meta[1]);
    vec_count = int'(west_meta[2]);
    case_frames = int'(west_meta[9]);
    if ((west_meta[11] !== '1 && case_frames > 5) || west_meta[11] !== east_meta[11])
      fail($sformatf("case %s: the copies' frames differ, or more than five are listed", name));

    // A case whose frames differ in size runs as one frame of all its bands.
    case_bands = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      frame_first_band[frame] = case_bands;
      case_bands += (west_meta[11] === '1) ? int'(west_meta[10]) : int'(west_meta[11 + frame]);
    end
    frame_bands = (west_meta[11] === '1) ? int'(west_meta[10]) : case_bands;
    band_rows = 8 + 2 * int'(west_meta[0]);
    ref_frame = frame_bands * band_rows * 160;
    vec_frame = frame_bands * 2560;
    halo_frame = frame_bands * band_rows * 32;
    halo_count[0] = int'(west_meta[3]);
    halo_count[1] = int'(east_meta[4]);
    copy_config[0] = west_meta[8][98:0];
    copy_config[1] = east_meta[8][98:0];
    if (copy_config[0][2] !== 1'b0 || copy_config[1][1] !== 1'b0)
      fail($sformatf("case %s: the seam must be a halo link on both sides", name));
    outer_edge = {copy_config[1][2], copy_config[0][1]};

    $readmemh({prefix, "refa_0.hex"}, west_refa);
    $readmemh({prefix, "refa_1.hex"}, east_refa);
    $readmemh({prefix, "refb_0.hex"}, west_refb);
    $readmemh({prefix, "refb_1.hex"}, east_refb);
    $readmemh({prefix, "vec_0.hex"}, west_vec);
    $readmemh({prefix, "vec_1.hex"}, east_vec);
    $readmemh({prefix, "out_0.hex"}, west_out);
    $readmemh({prefix, "out_1.hex"}, east_out);
    if (!outer_edge[0]) begin
      $readmemh({prefix, "hw_in_0.hex"}, west_halo_in);
      $readmemh({prefix, "hw_out_0.hex"}, west_halo_out);
    end
    if (!outer_edge[1]) begin
      $readmemh({prefix, "he_in_1.hex"}, east_halo_in);
      $readmemh({prefix, "he_out_1.hex"}, east_halo_out);
    end
    check_flags(name);
    $display("case %s: %0d vector beats in each copy, %0d and %0d outer halo beats", name, vec_count,
             halo_count[0], halo_count[1]);
  endtask

  // Two block cases side by side, each an edge toward the seam, so the
  // outer halo links carry the cases' halo and the seam stays idle.
  task automatic load_copies(input string west_name, input string east_name);
`ifdef MBC_R4
    automatic string west_folder = {cases_folder, "/", west_name, CASE_SUFFIX, "/"};
    automatic string east_folder = {cases_folder, "/", east_name, CASE_SUFFIX, "/"};
`else
    automatic string west_folder = {cases_folder, "/", west_name, "/"};
    automatic string east_folder = {cases_folder, "/", east_name, "/"};
`endif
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
    case_bands = 1;
    ref_frame = ref_count;
    vec_frame = vec_count;
    band_rows = 8 + 2 * int'(west_meta[0]);
    halo_frame = band_rows * 32;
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

  // Frames of the case, counted on across its repeats, for a stream of
  // band_beats beats a band
  function automatic int frame_start(input int frame, input int band_beats);
    return ((frame / case_frames) * case_bands + frame_first_band[frame % case_frames]) * band_beats;
  endfunction

  function automatic int frame_at(input int index, input int band_beats);
    automatic int band = (index / band_beats) % case_bands;
    automatic int frame = 0;
    for (int later = 1; later < case_frames; later++)
      if (band >= frame_first_band[later])
        frame = later;
    return (index / band_beats / case_bands) * case_frames + frame;
  endfunction

  // sol on the first beat of each row, sof on the first beat of each frame
  function automatic logic flags_fit(input int index, input logic sol, input logic sof, input int row_beats,
                                     input int band_beats);
    return sol === (index % row_beats == 0)
           && sof === (index % band_beats == 0 && frame_start(frame_at(index, band_beats), band_beats) == index);
  endfunction

  task automatic check_flags(input string name);
    for (int i = 0; i < ref_count; i++)
      if (!flags_fit(i, west_refa[i][161], west_refa[i][160], 160, band_rows * 160)
          || !flags_fit(i, east_refa[i][161], east_refa[i][160], 160, band_rows * 160)
          || !flags_fit(i, west_refb[i][161], west_refb[i][160], 160, band_rows * 160)
          || !flags_fit(i, east_refb[i][161], east_refb[i][160], 160, band_rows * 160))
        fail($sformatf("case %s: reference beat %0d has its sol or sof where no row or frame starts", name, i));
    for (int i = 0; i < vec_count; i++)
      if (!flags_fit(i, west_vec[i][111], west_vec[i][110], 320, 2560) || !flags_fit(i, east_vec[i][111], east_vec[i][110], 320, 2560)
          || !flags_fit(i, west_out[i][81], west_out[i][80], 320, 2560) || !flags_fit(i, east_out[i][81], east_out[i][80], 320, 2560))
        fail($sformatf("case %s: vector or output beat %0d has its sol or sof where no row or frame starts", name, i));
    for (int i = 0; i < halo_count[0]; i++)
      if (!flags_fit(i, west_halo_in[i][82], west_halo_in[i][81], 32, band_rows * 32)
          || !flags_fit(i, west_halo_out[i][82], west_halo_out[i][81], 32, band_rows * 32))
        fail($sformatf("case %s: west halo beat %0d has its sol or sof where no row or frame starts", name, i));
    for (int i = 0; i < halo_count[1]; i++)
      if (!flags_fit(i, east_halo_in[i][82], east_halo_in[i][81], 32, band_rows * 32)
          || !flags_fit(i, east_halo_out[i][82], east_halo_out[i][81], 32, band_rows * 32))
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
  int   refa_stop [2] = '{NEVER, NEVER};      // one copy's reference stops before this beat
  int   refb_stop [2] = '{NEVER, NEVER};
  int   refa_wait [2];                        // the source rule holds a source before this beat
  int   refb_wait [2];
  int   halo_stop [2] = '{NEVER, NEVER};      // the outer halo source stops before this beat
  int   halo_skip [2] = '{0, 0};              // case beats the outer neighbour passed over
  int   refa_skip [2] = '{0, 0};              // case beats reference A's source passed over, or sends again
  int   refb_skip [2] = '{0, 0};
  int   lead [2] = '{0, 0};
  int   halo_ahead [2] = '{0, 0};             // frames the outer neighbour may run ahead of our references
  int   joined_repeat = 0;                    // repeat that goes on with the frame before it, 0 for none
  logic [1:0] vec_on_ready = 2'b00;          // the vector source offers a beat only while n_vec_ready is high
  int   ref_end [2] = '{0, 0};
  int   vec_end [2] = '{0, 0};
  int   out_end [2] = '{0, 0};
  int   halo_end [2] = '{0, 0};
  int   vec_hold [2] = '{NEVER, NEVER};
  int   bad_sol_index [2] = '{NEVER, NEVER};   // vector sent with its sol inverted
  int   refa_fault_index [2] = '{NEVER, NEVER};  // reference beat sent with its flags changed
  int   refb_fault_index [2] = '{NEVER, NEVER};
  logic [3:0] refa_fault [2] = '{4'h0, 4'h0};  // XOR on {fid, sol, sof}
  logic [3:0] refb_fault [2] = '{4'h0, 4'h0};
  int   lock_start [2] = '{0, 0};              // running vector index of the locked frame's sof
  int   out_jump_index [2] = '{0, 0};
  int   halo_jump_index [2] = '{0, 0};
  logic [1:0] out_restart = 2'b00;             // the output may leave its frame for the one at out_restart_index
  int   out_restart_index [2] = '{0, 0};
  logic [1:0] halo_restart = 2'b00;            // the same for the outer halo output
  int   halo_restart_index [2] = '{0, 0};
  int   seam_filled_frames = 0;                // frames whose outputs are those with the seam sides filled
  int   seam_from [2] = '{0, 0};               // running vector index from which a group reads seam rows
  logic [1:0] outer_unchecked = 2'b00;         // outer halo output beats taken without a comparison
  logic [1:0] outer_noticed;                   // a notice left on the outer halo output since its last jump
  logic source_jump = 1'b0;
  logic sink_jump = 1'b0;
  logic check_latency = 1'b1;
  logic checking_x = 1'b0;
  int   last_progress = 0;
  int   latency_max = 0;
  int   out_index [2];
  int   refa_at [2];                        // running index of each copy's references
  int   refb_at [2];
  int   halo_in_index [2];
  int   halo_out_index [2];

  // FRAMES OF THE RUN
  // A joined repeat carries no sof at its start and keeps the fid of the
  // repeat before it, so two repeats of a one-band case make a frame of two
  // bands. Everything a function reads that may change in a run is passed
  // in, so that the continuous assignments below see it.
  function automatic logic [1:0] fid_step(input int index, input int count, input int ahead, input int joined);
    automatic int repeat_index = frame_of(index, count);
    if (joined > 0 && repeat_index >= joined)
      repeat_index--;
    return 2'((repeat_index + ahead) * case_frames);
  endfunction

  function automatic logic opens_joined(input int index, input int count, input int joined);
    return joined > 0 && count > 0 && index == joined * count;
  endfunction

  // Reference A's last beat of a frame's last row carries the next frame's
  // fid. The frame ends are those of the case's layout, repeated, less the
  // one that a joined repeat removes.
  function automatic logic ends_frame(input int index, input int count, input int joined);
    automatic int next = index + 1;
    automatic int place = wrap(next, count);
    automatic int band_beats = band_rows * 160;
    if (wrap(next, 160) != 0 || opens_joined(next, count, joined) || count == 0)
      return 1'b0;
    return place % band_beats == 0 && frame_start(frame_at(place, band_beats), band_beats) == place;
  endfunction

  logic [1:0][84:0] outer_in_word;
  logic [1:0]       outer_in_valid;
  logic [1:0]       outer_in_ready;
  logic [1:0][84:0] outer_out_word;
  logic [1:0]       outer_out_valid;
  logic [1:0]       outer_out_ready;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    int           refa_index, refb_index, vec_index, halo_sent, refa_sent, refb_sent;
    int           refa_sof_cycle = NEVER;
    int           refa_sof_frame = -1;
    int           vec_open_frame, halo_open_frame;
    int           vec_limit, halo_limit;
    logic         vec_offered;
    int           vec_cycle [0:VEC_DEPTH-1];
    logic [163:0] refa_case, refb_case, refa_beat, refb_beat, refa_word, refb_word;
    logic [113:0] vec_case, vec_beat, vec_word;
    logic [83:0]  out_case, out_expected, out_restart_case, out_restart_beat;
    logic [84:0]  halo_case, halo_beat, halo_expected_case, halo_expected, halo_restart_case, halo_restart_beat;
    logic [3:0]   vec_ready_history = '0;
    logic         vec_locked = 1'b0;

    if (copy == 0) begin : g_west
      assign refa_case = west_refa[wrap(refa_index, ref_count)];
      assign refb_case = west_refb[wrap(refb_index, ref_count)];
      assign vec_case = west_vec[wrap(vec_index, vec_count)];
      assign out_case = (frame_at(out_index[copy], 2560) < seam_filled_frames)
                        ? west_out_fill[wrap(out_index[copy], vec_count)] : west_out[wrap(out_index[copy], vec_count)];
      assign out_restart_case = west_out[wrap(out_restart_index[copy], vec_count)];
      assign halo_case = west_halo_in[wrap(halo_in_index[copy], halo_count[copy])];
      assign halo_expected_case = west_halo_out[wrap(halo_out_index[copy], halo_count[copy])];
      assign halo_restart_case = west_halo_out[wrap(halo_restart_index[copy], halo_count[copy])];
    end else begin : g_east
      assign refa_case = east_refa[wrap(refa_index, ref_count)];
      assign refb_case = east_refb[wrap(refb_index, ref_count)];
      assign vec_case = east_vec[wrap(vec_index, vec_count)];
      assign out_case = (frame_at(out_index[copy], 2560) < seam_filled_frames)
                        ? east_out_fill[wrap(out_index[copy], vec_count)] : east_out[wrap(out_index[copy], vec_count)];
      assign out_restart_case = east_out[wrap(out_restart_index[copy], vec_count)];
      assign halo_case = east_halo_in[wrap(halo_in_index[copy], halo_count[copy])];
      assign halo_expected_case = east_halo_out[wrap(halo_out_index[copy], halo_count[copy])];
      assign halo_restart_case = east_halo_out[wrap(halo_restart_index[copy], halo_count[copy])];
    end

    // flag faults
    logic [3:0] refa_flags;
    logic [3:0] refb_flags;

    assign refa_flags = (refa_index == refa_fault_index[copy]) ? refa_fault[copy] : 4'h0;
    assign refb_flags = (refb_index == refb_fault_index[copy]) ? refb_fault[copy] : 4'h0;

    // repeats of the case move the fid on
    assign refa_beat = {refa_case[163:162] + fid_step(refa_index, ref_count, lead[copy], joined_repeat)
                        + 2'(ends_frame(refa_index, ref_count, joined_repeat)), refa_case[161],
                        refa_case[160] && !opens_joined(refa_index, ref_count, joined_repeat), refa_case[159:0]}
                       ^ {refa_flags, 160'h0};
    assign refb_beat = {refb_case[163:162] + fid_step(refb_index, ref_count, lead[copy], joined_repeat), refb_case[161],
                        refb_case[160] && !opens_joined(refb_index, ref_count, joined_repeat), refb_case[159:0]}
                       ^ {refb_flags, 160'h0};
    assign vec_beat = {vec_case[113:112] + fid_step(vec_index, vec_count, lead[copy], joined_repeat),
                       vec_case[111] ^ (vec_index == bad_sol_index[copy]),
                       vec_case[110] && !opens_joined(vec_index, vec_count, joined_repeat), vec_case[109:0]};
    assign out_expected = {out_case[83:82] + fid_step(out_index[copy], vec_count, lead[copy], joined_repeat),
                           out_case[81] ^ (out_index[copy] == bad_sol_index[copy]),
                           out_case[80] && !opens_joined(out_index[copy], vec_count, joined_repeat), out_case[79:0]};
    assign halo_beat = {halo_case[84:83] + fid_step(halo_in_index[copy], halo_count[copy], lead[copy], joined_repeat),
                        halo_case[82],
                        halo_case[81] && !opens_joined(halo_in_index[copy], halo_count[copy], joined_repeat),
                        halo_case[80:0]};
    assign halo_expected = {halo_expected_case[84:83]
                            + fid_step(halo_out_index[copy], halo_count[copy], lead[copy], joined_repeat),
                            halo_expected_case[82],
                            halo_expected_case[81] && !opens_joined(halo_out_index[copy], halo_count[copy], joined_repeat),
                            halo_expected_case[80:0]};
    assign out_restart_beat = {out_restart_case[83:82]
                               + fid_step(out_restart_index[copy], vec_count, lead[copy], joined_repeat),
                               out_restart_case[81:0]};
    assign halo_restart_beat = {halo_restart_case[84:83]
                                + fid_step(halo_restart_index[copy], halo_count[copy], lead[copy], joined_repeat),
                                halo_restart_case[82:0]};

    // Vectors and the outer neighbour's halo follow the reference sof of
    // their frame, as at the chip.
    always_ff @(posedge clk)
      if (n_refa_valid[copy] && n_refa_ready[copy]
          && (n_refa_sof[copy] || (n_refa_sol[copy] && opens_joined(refa_index, ref_frame, joined_repeat)))) begin
        refa_sof_cycle <= cycle;
        refa_sof_frame <= frame_of(refa_index, ref_frame);
      end

    assign vec_open_frame = (cycle - refa_sof_cycle >= 64) ? refa_sof_frame : refa_sof_frame - 1;
    assign halo_open_frame = (cycle - refa_sof_cycle >= 8) ? refa_sof_frame : refa_sof_frame - 1;
    assign vec_limit = smallest(smallest(vec_end[copy], vec_hold[copy]), (vec_open_frame + 1) * vec_frame);
    assign halo_limit = smallest(smallest(halo_end[copy], halo_stop[copy]),
                                 (largest(halo_open_frame, -1) + 1 + halo_ahead[copy]) * halo_frame);

    mbc_tb_source #(.WIDTH(164)) u_refa (
      .clk (clk), .seed (seed + 11 + 100 * copy), .gap_percent (largest(gap_percent, refa_lag_percent[copy])),
      .limit (smallest(smallest(ref_end[copy], refa_stop[copy]), refa_wait[copy]) - refa_skip[copy]),
      .beat (refa_beat), .index (refa_sent), .data (refa_word), .valid (n_refa_valid[copy]), .ready (n_refa_ready[copy])
    );

    assign refa_index = refa_sent + refa_skip[copy];

    mbc_tb_source #(.WIDTH(164)) u_refb (
      .clk (clk), .seed (seed + 23 + 100 * copy), .gap_percent (largest(gap_percent, refb_lag_percent[copy])),
      .limit (smallest(smallest(ref_end[copy], refb_stop[copy]), refb_wait[copy]) - refb_skip[copy]),
      .beat (refb_beat), .index (refb_sent), .data (refb_word), .valid (n_refb_valid[copy]), .ready (n_refb_ready[copy])
    );

    assign refb_index = refb_sent + refb_skip[copy];

    mbc_tb_source #(.WIDTH(114)) u_vec (
      .clk (clk), .seed (seed + 37 + 100 * copy), .gap_percent (gap_percent), .limit (vec_limit),
      .beat (vec_beat), .index (vec_index), .data (vec_word), .valid (vec_offered), .ready (n_vec_ready[copy])
    );

    // A beat shown only while ready is high transfers in that cycle, so the
    // source still holds it until it transfers.
    assign n_vec_valid[copy] = vec_offered && (!vec_on_ready[copy] || n_vec_ready[copy]);

    mbc_tb_sink #(.NAME(copy == 0 ? "west copy output" : "east copy output")) u_south (
      .clk (clk), .cycle (cycle), .seed (seed + 67 + 100 * copy), .stall_percent (stall_percent), .flush (!rst_n),
      .jump (sink_jump), .jump_index (out_jump_index[copy]), .limit (out_end[copy]),
      .got ({s_fid[copy], s_sol[copy], s_sof[copy], s_pix[copy]}), .valid (s_valid[copy]), .ready (s_ready[copy]),
      .expected (out_expected), .allow_restart (out_restart[copy]), .restart_index (out_restart_index[copy]),
      .restart_beat (out_restart_beat), .index (out_index[copy])
    );

    // outer halo link: the west copy's hw_*, the east copy's he_*
    mbc_tb_halo_source u_outer_source (
      .clk (clk), .seed (seed + 41 + 100 * copy), .gap_percent (largest(halo_gap_percent, halo_lag_percent[copy])),
      .active (rst_n && !outer_edge[copy]),
      .limit (halo_limit - halo_skip[copy]), .jump (source_jump), .jump_index (halo_jump_index[copy] - halo_skip[copy]),
      .beat (halo_beat), .index (halo_sent), .data (outer_in_word[copy]), .valid (outer_in_valid[copy]),
      .ready (outer_in_ready[copy])
    );

    assign halo_in_index[copy] = halo_sent + halo_skip[copy];

    mbc_tb_halo_sink #(.NAME(copy == 0 ? "west halo output" : "east halo output")) u_outer_sink (
      .clk (clk), .cycle (cycle), .seed (seed + 71 + 100 * copy), .stall_percent (halo_stall_percent),
      .flush (!rst_n), .idle_side (outer_edge[copy]), .unchecked (outer_unchecked[copy]), .jump (sink_jump),
      .jump_index (halo_jump_index[copy]), .allow_restart (halo_restart[copy]),
      .restart_index (halo_restart_index[copy]), .allow_notice (1'b0), .notice_fid (-1),
      .limit (halo_end[copy]), .got (outer_out_word[copy]), .valid (outer_out_valid[copy]),
      .ready (outer_out_ready[copy]), .expected (halo_expected), .restart_beat (halo_restart_beat),
      .index (halo_out_index[copy]), .restarted (), .noticed (outer_noticed[copy])
    );

    assign refa_at[copy] = refa_index;
    assign refb_at[copy] = refb_index;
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
        // A beat that takes the output to its restart frame belongs to the vector at that index
        automatic int vector = (out_restart[copy] && s_sof[copy]
                                && {s_fid[copy], s_sol[copy], s_sof[copy], s_pix[copy]} === out_restart_beat)
                               ? out_restart_index[copy] : out_index[copy];
        automatic int latency = cycle - vec_cycle[vector % VEC_DEPTH];
        if (check_latency && latency > LATENCY_LIMIT)
          fail($sformatf("copy %0d output beat %0d at cycle %0d came %0d cycles after its vector",
                         copy, out_index[copy], cycle, latency));
        if (latency > latency_max)
          latency_max <= latency;
      end
    end

    // ROW ORDER
    // A vector may transfer only once every row that its group reads has
    // come in at the pins: both references, the outer halo and the
    // neighbour's reference beats that cross the seam. Toward the west copy
    // these are the first eight beats of a row, toward the east copy the
    // last eight. The neighbour's rows of the same fid lie lead frames apart.
    int rows_needed, rows_in, seam_rows;

    always_comb begin
      automatic int place = wrap(vec_index, vec_frame);
      automatic int frame_rows = ref_frame / 160;
      rows_needed = frame_of(vec_index, vec_frame) * frame_rows + (place / 2560) * band_rows
                    + (place % 2560) / 320 + band_rows - 7;
      rows_in = smallest(refa_index, refb_index) / 160;
      if (!outer_edge[copy])
        rows_in = smallest(rows_in, halo_in_index[copy] / 32);
      seam_rows = (smallest(refa_at[1 - copy], refb_at[1 - copy]) + (copy == 0 ? 152 : 0)) / 160
                  - (lead[copy] - lead[1 - copy]) * frame_rows;
      if (copy_config[copy][2 - copy] == 1'b0 && vec_index >= seam_from[copy])
        rows_in = smallest(rows_in, seam_rows);
    end

    always_ff @(posedge clk)
      if (rst_n && n_vec_valid[copy] && n_vec_ready[copy] && vec_index >= lock_start[copy] && rows_in < rows_needed)
        fail($sformatf("copy %0d took vector %0d at cycle %0d with %0d of the %0d rows it reads delivered",
                       copy, vec_index, cycle, rows_in, rows_needed));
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
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .test_mode (1'b0),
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

  // One copy starts a frame ahead. Its halo makes the other copy give up
  // its first frame through a restart, and the copy ahead discards the
  // other's older halo.
  task automatic run_restart(input int ahead);
    automatic int      behind = 1 - ahead;
    automatic status_t restarted = '{frame_locked: 1'b1, restart_seen: 1'b1, default: 1'b0};
    automatic status_t locked = '{frame_locked: 1'b1, default: 1'b0};
    load_case("pair_default");
    lead[ahead] = 1;
    plan(behind, 2);
    plan(ahead, 1);
    out_jump_index[behind] = vec_frame;
    lock_start[behind] = vec_frame;
    pulse_jumps(1'b0, 1'b1);
    edge_noise = 1'b1;
    bring_up();

    if (ahead == 1) begin
      wait_for_outputs(vec_frame + 600, 600);
      read_copies("after the west copy's restart", restarted, locked);
    end else begin
      wait_for_outputs(600, vec_frame + 600);
      read_copies("after the east copy's restart", locked, restarted);
    end
    finish_run();
  endtask

  // FRAME ERRORS
  task automatic set_fault(input int copy, input int reference, input int index, input logic [3:0] fault);
    if (reference == 0) begin
      refa_fault_index[copy] = index;
      refa_fault[copy] = fault;
    end else if (reference == 1) begin
      refb_fault_index[copy] = index;
      refb_fault[copy] = fault;
    end
  endtask

  // The queue ahead of the writer holds two beats, so a reference beat has
  // been taken once the one two places behind it has transferred. The rest
  // of its row is waited for too, so that its halo beats have left.
  task automatic wait_taken(input int copy, input int reference, input int index);
    if (reference >= 0)
      while (g_copy_index(copy, reference) <= index + 160 + 2)
        @(negedge clk);
  endtask

  // Each copy gets one fault on one reference (-1 for none), placed at an
  // offset from the start of the frame it is locked on. Once both copies
  // have taken the fault and run their vectors, the status of both is read
  // and a core reset relocks them on the next frame.
  task automatic fault_round(input string what, input int west_reference, input int west_offset,
                             input logic [3:0] west_fault, input int east_reference, input int east_offset,
                             input logic [3:0] east_fault, input status_t west_status, input status_t east_status);
    automatic int west_index = (lock_start[0] / vec_frame) * ref_frame + west_offset;
    automatic int east_index = (lock_start[1] / vec_frame) * ref_frame + east_offset;
    set_fault(0, west_reference, west_index, west_fault);
    set_fault(1, east_reference, east_index, east_fault);
    wait_taken(0, west_reference, west_index);
    wait_taken(1, east_reference, east_index);
    wait_for_outputs(lock_start[0] + 1, lock_start[1] + 1);
    wait_cycles(100);
    u_ring.hold(4);
    read_copies(what, west_status, east_status);
    set_fault(0, west_reference, NEVER, 4'h0);
    set_fault(1, east_reference, NEVER, 4'h0);
    core_reset(8, NEVER);
    expect_readies({"a core reset after ", what});
  endtask

  // Faults on the reference streams of both copies. A halo sof takes its fid
  // from the sof beat of reference A, so a wrong fid there reaches the
  // neighbour's halo input and sets sync_error in both copies.
  task automatic run_errors();
    automatic logic [3:0] sol = 4'b0010;
    automatic logic [3:0] sof = 4'b0001;
    automatic logic [3:0] next_fid = 4'b0100;
    automatic status_t    error = '{frame_locked: 1'b1, sync_error: 1'b1, default: 1'b0};
    automatic status_t    locked = '{frame_locked: 1'b1, default: 1'b0};
    load_case("pair_default");
    plan(0, 16);
    plan(1, 16);
    edge_noise = 1'b1;
    bring_up();

    // sol in mid-row, then a row without sol
    fault_round("a west A sol in mid-row and an east B row without sol", 0, 2 * 160 + 7, sol, 1, 3 * 160, sol,
                error, error);
    fault_round("a west B sol in mid-row and an east A row without sol", 1, 2 * 160 + 9, sol, 0, 3 * 160, sol,
                error, error);

    // sof with the wrong fid on reference B, then inside a band
    fault_round("a west B sof with the wrong fid", 1, ref_frame, next_fid, -1, 0, 4'h0, error, locked);
    fault_round("an east B sof with the wrong fid", -1, 0, 4'h0, 1, ref_frame, next_fid, locked, error);
    fault_round("a B sof on the third row of a band in each copy", 1, 2 * 160, sof, 1, 2 * 160, sof, error, error);

    // sof with the wrong fid on reference A, seen across the seam
    fault_round("a west A sof with the wrong fid", 0, ref_frame, next_fid, -1, 0, 4'h0, error, error);
    fault_round("an east A sof with the wrong fid", -1, 0, 4'h0, 0, ref_frame, next_fid, error, error);


    // a clean frame to end on
    plan(0, lock_start[0] / vec_frame + 1);
    plan(1, lock_start[1] / vec_frame + 1);
    wait_for_outputs(lock_start[0] + 600, lock_start[1] + 600);
    read_copies("after the faults", locked, locked);
    finish_run();
  endtask

  // Each reference of each copy in turn stops inside the last row that the
  // first output row of a frame reads. In the east copy, reference B is held
  // back by A only over the first eight beats of a row, so it finishes that
  // row while A waits. A stopped reference of one copy also holds back the
  // other copy's seam halo.
  task automatic hold_references();
    automatic int order [4][2] = '{'{1, 0}, '{0, 0}, '{1, 1}, '{0, 1}};
    for (int frame = 0; frame < 4; frame++) begin
      automatic int copy = order[frame][0];
      automatic int reference = order[frame][1];
      automatic int stop = frame * ref_frame + (band_rows - 8) * 160 + 20;
      if (reference == 0)
        refa_stop[copy] = stop;
      else
        refb_stop[copy] = stop;
      while (g_copy_index(copy, reference) < stop)
        @(negedge clk);
      wait_cycles(2500);
      refa_stop[copy] = NEVER;
      refb_stop[copy] = NEVER;
    end
  endtask

  task automatic run_pair_lag();
    load_case("pair_default");
    plan(0, 4);
    plan(1, 4);
    gap_percent = 10;
    check_latency = 1'b1;
    bring_up();
    fork
      finish_run();
      hold_references();
    join
  endtask

  // The outer halo of each copy in turn stops before the last beat of
  // reference A or B of a row. In the west copy that beat completes word 5,
  // in the east copy it is the whole of the row's last word.
  task automatic hold_outer_halo();
    automatic int order [4][2] = '{'{0, 0}, '{1, 0}, '{0, 1}, '{1, 1}};
    for (int turn = 0; turn < 4; turn++) begin
      automatic int copy = order[turn][0];
      automatic int stop = (band_rows - 8 + 2 * turn) * 32 + 16 * order[turn][1] + 15;
      halo_stop[copy] = stop;
      while (halo_in_index[copy] < stop)
        @(negedge clk);
      wait_cycles(400);
      halo_stop[copy] = NEVER;
    end
  endtask

  task automatic run_extremes();
    automatic status_t status = '{frame_locked: 1'b1, default: 1'b0};
    load_case("pair_extremes");
    plan(0, 1);
    plan(1, 1);
    check_latency = 1'b1;
    bring_up();
    fork
      hold_outer_halo();
      wait_for_outputs(600, 600);
    join
    read_copies("in traffic", status, status);
    finish_run();
  endtask

  // CASES AT THE SOURCE RULE'S BOUNDS AND DIRECTED CASES
  // Each file gives a task that runs the tests it knows and says whether it
  // knew the name.
  `include "mbc_pair_tb_live.svh"
  `include "mbc_pair_tb_directed.svh"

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
      "restart":            run_restart(1);
      "restart_east":       run_restart(0);
      "errors":             run_errors();
      "pair_lag":           run_pair_lag();
      "extremes":           run_extremes();
      default: begin
        automatic bit known = 1'b0;
        live_test(test_name, known);
        if (!known)
          directed_test(test_name, known);
        if (!known)
          fail($sformatf("unknown test %s", test_name));
      end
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
