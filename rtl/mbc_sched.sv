// Vector intake, tap arithmetic and the SRAM read schedule.
module mbc_sched #(
  parameter int REACH = 3,
  parameter int OUT_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [10:0]               vec_mvx,
  input  logic [10:0]               vec_mvy,
  input  logic [7:0]                vec_conf,
  input  logic [79:0]               vec_pix,
  input  logic                      vec_sof,
  input  logic                      vec_sol,
  input  logic [1:0]                vec_fid,
  input  logic                      vec_valid,
  output logic                      vec_ready,
  input  logic                      cfg_enable,
  input  logic [7:0]                cfg_phase,
  input  logic [7:0]                cfg_weight_a,
  input  logic [7:0]                cfg_conf_lo,
  input  logic [7:0]                cfg_conf_hi,
  input  logic [7:0]                cfg_conf_slope,
  input  logic [7:0]                cfg_mag_t1,
  input  logic [7:0]                cfg_mag_t2,
  input  logic [7:0]                cfg_mag_t3,
  input  logic [7:0]                cfg_tap_conf,
  input  logic [23:0]               cfg_taps,
  output logic                      cfg_apply,
  input  logic [1:0]                frame_fid,
  input  logic                      frame_run,
  input  logic                      flush,
  input  logic [5:0]                flush_row,
  input  logic [3:0]                flush_slot,
  output logic                      vec_run,
  output logic                      idle,
  input  logic [5:0]                complete_a,
  input  logic [5:0]                complete_b,
  output logic [5:0]                released,
  output logic [REACH:0]            a_read_enable,
  output logic [REACH:0][7:0]       a_read_address,
  output logic [REACH:0]            b_read_enable,
  output logic [REACH:0][7:0]       b_read_address,
  output logic                      group_valid,
  output logic [3:0]                group_spare,
  output logic [2:0]                group_taps,
  output logic [3:0]                a_offset,
  output logic [3:0]                b_offset,
  output logic [2*REACH:0][3:0]     tap_slot,
  output logic [2*REACH:0][3:0]     a_tap_luma,
  output logic [2*REACH:0][3:0]     a_tap_chroma,
  output logic [2*REACH:0][3:0]     b_tap_luma,
  output logic [2*REACH:0][3:0]     b_tap_chroma,
  output logic                      side_valid,
  output logic [79:0]               side_pix,
  output logic [7:0]                side_weight_a,
  output logic [7:0]                side_mix_weight,
  output logic                      side_pass,
  output logic                      side_sof,
  output logic                      side_sol,
  output logic [1:0]                side_fid,
  input  logic                      out_pop,
  output logic                      sync_error
);

  localparam int SLOTS = 2 * REACH + 2;
  localparam int TAPS = 2 * REACH + 1;
  localparam int LAST_GROUP = 319;
  localparam int LAST_WORD = 117;

  function automatic int bits_for(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) width++;
    return width;
  endfunction

  localparam int CREDIT_BITS = bits_for(OUT_DEPTH);

  typedef logic [63:0][12:0] recip_table_t;

  function automatic recip_table_t recip_table();
    recip_table_t table_value;
    table_value[0] = '0;
    for (int j = 1; j < 64; j++) begin
      table_value[j] = 13'((8192 + j) / (2 * j));
    end
    return table_value;
  endfunction

  localparam recip_table_t RECIP = recip_table();

  // FRAME SLOTS

  logic [2:0] frame_slot;
  logic [2:0] next_slot;

  assign next_slot = (frame_slot == 3'd4) ? 3'd0 : frame_slot + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_slot <= '0;
    end else begin
      frame_slot <= next_slot;
    end
  end

  // VECTOR INTAKE

  logic                   issue_slot;     // a beat taken now can issue next frame
  logic                   issue_next;
  logic                   take;
  logic                   sof_match;
  logic                   droppable;
  logic                   rows_ready;
  logic [5:0]             need_rows;      // rows that must be complete for the next group
  logic [CREDIT_BITS-1:0] credits;
  logic [1:0]             frame_id;
  logic [8:0]             group;
  logic [2:0]             out_row;
  logic [3:0]             row_slot;
  logic [6:0]             x_word;
  logic [1:0]             x_phase;
  logic                   row_end;
  logic                   band_end;

  assign sof_match = vec_sof && vec_fid == frame_fid && frame_run;
  assign take = vec_valid && issue_slot && (vec_run || sof_match) && !flush;
  assign cfg_apply = take && vec_sof;

  // A waiting beat is dropped only once it has been seen held, so the
  // registered ready never drops the sof that would start the frame.
  assign droppable = !vec_sof || (frame_run && vec_fid != frame_fid);

  // the counts run mod 64 and are compared by the sign of the difference
  assign rows_ready = 6'(complete_a - need_rows) < 6'd32 && 6'(complete_b - need_rows) < 6'd32;

  assign issue_next = cfg_enable && frame_run && frame_slot == 3'd0 && rows_ready && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_slot <= 1'b0;
      vec_ready <= 1'b0;
      vec_run <= 1'b0;
    end else begin
      issue_slot <= issue_next;
      vec_ready <= issue_next || cfg_enable && !vec_run && vec_valid && !vec_ready && droppable;
      if (take) vec_run <= 1'b1;
    end
  end

  // PIPELINE VALIDS

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic reading;
  logic reading_next;

  assign reading_next = stage3_valid || reading && frame_slot < 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      group_valid <= 1'b0;
      reading <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      group_valid <= stage3_valid;
      reading <= reading_next;
    end
  end

  assign idle = !(issue_slot || stage1_valid || stage2_valid || stage3_valid || reading);

  // output FIFO credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(OUT_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(stage1_valid) + CREDIT_BITS'(out_pop);
    end
  end

  // GROUP AND ROW COUNTS

  // The counts advance in the cycle after a take, which keeps the vector
  // pins off the counter logic; takes are five cycles apart.

  assign row_end = group == 9'(LAST_GROUP);
  assign band_end = row_end && out_row == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      out_row <= '0;
      row_slot <= '0;
      x_word <= '0;
      x_phase <= '0;
      need_rows <= 6'(2 * REACH + 1);
    end else if (flush) begin
      group <= '0;
      out_row <= '0;
      row_slot <= flush_slot;
      x_word <= '0;
      x_phase <= '0;
      need_rows <= flush_row + 6'(2 * REACH + 1);
    end else if (stage1_valid) begin
      group <= row_end ? '0 : group + 9'd1;
      x_word <= row_end ? '0 : x_word + 7'(x_phase == 2'd2);
      x_phase <= (row_end || x_phase == 2'd2) ? '0 : x_phase + 2'd1;
      if (row_end) begin
        out_row <= out_row + 3'd1;
        need_rows <= need_rows + (band_end ? 6'(2 * REACH + 1) : 6'd1);
      end
      // the next band starts one slot below the last output row
      if (band_end) begin
        row_slot <= (row_slot == '0) ? 4'(SLOTS - 1) : row_slot - 4'd1;
      end else if (row_end) begin
        row_slot <= (row_slot == 4'(SLOTS - 1)) ? '0 : row_slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_id <= '0;
      sync_error <= 1'b0;
    end else begin
      if (take && vec_sof) frame_id <= vec_fid;
      sync_error <= take && (vec_sol != (group == '0)
                             || vec_sof && (group != '0 || out_row != '0)
                             || vec_sof && vec_run && vec_fid != frame_id + 2'd1);
    end
  end

  // INPUT REGISTER

  logic               in_clk;
  logic signed [10:0] in_mvx;
  logic signed [10:0] in_mvy;
  logic [7:0]         in_conf;
  logic [79:0]        in_pix;
  logic               in_sof;
  logic               in_sol;
  logic [1:0]         in_fid;
  logic [6:0]         in_word;
  logic [1:0]         in_phase;
  logic [3:0]         in_row_slot;
  logic               in_row_end;
  logic               in_band_end;

  mbc_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_mvx <= vec_mvx;
    in_mvy <= vec_mvy;
    in_conf <= vec_conf;
    in_pix <= vec_pix;
    in_sof <= vec_sof;
    in_sol <= vec_sol;
    in_fid <= vec_sof ? vec_fid : frame_id;
    in_word <= x_word;
    in_phase <= x_phase;
    in_row_slot <= row_slot;
    in_row_end <= row_end;
    in_band_end <= band_end;
  end

  // STAGE 1: MAGNITUDES, PROJECTION PRODUCT, CLASSES

  logic [10:0]        abs_x;
  logic [10:0]        abs_y;
  logic               x_major;
  logic [10:0]        magnitude;
  logic [10:6]        magnitude_bits;
  logic [2:0]         shift;
  logic [5:0]         mantissa;
  logic [1:0]         mag_class;
  logic               conf_class;
  logic [2:0]         tap_entry;
  logic [8:0]         conf_excess;
  logic signed [18:0] phase_product;

  assign abs_x = in_mvx[10] ? 11'(-in_mvx) : in_mvx;
  assign abs_y = in_mvy[10] ? 11'(-in_mvy) : in_mvy;
  assign x_major = abs_x >= abs_y;
  assign magnitude = x_major ? abs_x : abs_y;

  // the bit length of the larger component is that of the OR of both
  assign magnitude_bits = abs_x[10:6] | abs_y[10:6];

  always_comb begin
    if (magnitude_bits[10]) shift = 3'd5;
    else if (magnitude_bits[9]) shift = 3'd4;
    else if (magnitude_bits[8]) shift = 3'd3;
    else if (magnitude_bits[7]) shift = 3'd2;
    else if (magnitude_bits[6]) shift = 3'd1;
    else shift = 3'd0;
  end

  assign mantissa = 6'(magnitude >> shift);

  assign mag_class = 2'(abs_x >= 11'(cfg_mag_t1) || abs_y >= 11'(cfg_mag_t1))
                   + 2'(abs_x >= 11'(cfg_mag_t2) || abs_y >= 11'(cfg_mag_t2))
                   + 2'(abs_x >= 11'(cfg_mag_t3) || abs_y >= 11'(cfg_mag_t3));
  assign conf_class = in_conf >= cfg_tap_conf;
  assign tap_entry = cfg_taps[3 * {conf_class, mag_class} +: 3];

  assign conf_excess = {1'b0, in_conf} - {1'b0, cfg_conf_lo};

  assign phase_product = $signed({1'b0, cfg_phase}) * in_mvx;

  logic               stage1_clk;
  logic               stage2_x_major;
  logic               stage2_major_negative;
  logic               stage2_still;
  logic signed [10:0] stage2_minor;
  logic [2:0]         stage2_shift;
  logic [12:0]        stage2_recip;
  logic signed [18:0] stage2_phase_product;
  logic [2:0]         stage2_taps;
  logic [8:0]         stage2_conf_excess;
  logic [7:0]         stage2_conf_slope;
  logic               stage2_pass;
  logic [7:0]         stage2_weight_a;

  mbc_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage2_x_major <= x_major;
    stage2_major_negative <= x_major ? in_mvx[10] : in_mvy[10];
    stage2_still <= in_mvx == '0 && in_mvy == '0;
    stage2_minor <= x_major ? in_mvy : in_mvx;
    stage2_shift <= shift;
    stage2_recip <= RECIP[mantissa];
    stage2_phase_product <= phase_product;
    stage2_taps <= (tap_entry > 3'(REACH)) ? 3'(REACH) : tap_entry;
    stage2_conf_excess <= conf_excess;
    stage2_conf_slope <= cfg_conf_slope;
    stage2_pass <= in_conf >= cfg_conf_hi;
    stage2_weight_a <= cfg_weight_a;
  end

  // STAGE 2: CENTRES, MINOR STEP, WINDOWS

  logic signed [19:0] centre_a;
  logic signed [19:0] centre_b;
  logic signed [16:0] rounded_a;
  logic signed [16:0] rounded_b;
  logic signed [24:0] step_product;
  logic signed [24:0] step_quotient;
  logic signed [9:0]  minor_step;
  logic signed [9:0]  major_step;
  logic signed [9:0]  step_x;
  logic signed [9:0]  step_y;
  logic [6:0]         word_a;
  logic [6:0]         word_b;
  logic [3:0]         offset_a;
  logic [3:0]         offset_b;
  logic [11:0]        ramp;

  function automatic logic signed [16:0] clamp_centre(logic signed [19:0] centre);
    if (centre > 20'sd61440) return 17'sd61440 + 17'sd512;
    if (centre < -20'sd61440) return -17'sd61440 + 17'sd512;
    return 17'(centre + 20'sd512);
  endfunction

  // window start in stored index is 12 * word + 4 * phase + rc + 64 - REACH
  function automatic logic [10:0] window(logic [6:0] centre, logic [6:0] word, logic [1:0] phase);
    logic [6:0] start;
    logic [7:0] index;
    start = centre + 7'(64 - REACH);
    index = {1'b0, start} + {4'b0, phase, 2'b0};
    return {word + 7'(index / 8'd12), 4'(index % 8'd12)};
  endfunction

  assign centre_a = -20'(stage2_phase_product);
  assign centre_b = 20'(in_mvx) * 20'sd256 - 20'(stage2_phase_product);
  assign rounded_a = clamp_centre(centre_a);
  assign rounded_b = clamp_centre(centre_b);

  assign step_product = stage2_minor * $signed({1'b0, stage2_recip}) + (25'sd8 <<< stage2_shift);
  assign step_quotient = step_product >>> ({1'b0, stage2_shift} + 4'd4);
  assign minor_step = (step_quotient > 25'sd256) ? 10'sd256
                    : (step_quotient < -25'sd256) ? -10'sd256 : step_quotient[9:0];
  assign major_step = stage2_major_negative ? -10'sd256 : 10'sd256;
  assign step_x = stage2_still ? '0 : stage2_x_major ? major_step : minor_step;
  assign step_y = stage2_still ? '0 : stage2_x_major ? minor_step : major_step;

  assign ramp = 12'((16'(stage2_conf_excess[7:0]) * 16'(stage2_conf_slope)) >> 4);

  assign {word_a, offset_a} = window(rounded_a[16:10], in_word, in_phase);
  assign {word_b, offset_b} = window(rounded_b[16:10], in_word, in_phase);

  logic              stage2_clk;
  logic signed [9:0] stage3_step_x;
  logic signed [9:0] stage3_step_y;
  logic [9:0]        stage3_fraction_a;
  logic [9:0]        stage3_fraction_b;
  logic              stage3_odd_a;
  logic              stage3_odd_b;
  logic [6:0]        stage3_first_a;
  logic [6:0]        stage3_second_a;
  logic [3:0]        stage3_offset_a;
  logic [6:0]        stage3_first_b;
  logic [6:0]        stage3_second_b;
  logic [3:0]        stage3_offset_b;
  logic [3:0]        stage3_centre_slot;
  logic [3:0]        stage3_spare;
  logic              stage3_row_end;
  logic              stage3_band_end;
  logic [7:0]        stage3_mix_weight;

  mbc_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage3_step_x <= step_x;
    stage3_step_y <= step_y;
    stage3_fraction_a <= rounded_a[9:0];
    stage3_fraction_b <= rounded_b[9:0];
    stage3_odd_a <= rounded_a[10];
    stage3_odd_b <= rounded_b[10];
    stage3_first_a <= word_a;
    stage3_second_a <= (word_a == 7'(LAST_WORD)) ? word_a : word_a + 7'd1;
    stage3_offset_a <= offset_a;
    stage3_first_b <= word_b;
    stage3_second_b <= (word_b == 7'(LAST_WORD)) ? word_b : word_b + 7'd1;
    stage3_offset_b <= offset_b;
    stage3_centre_slot <= (in_row_slot >= 4'(SLOTS - REACH)) ? in_row_slot - 4'(SLOTS - REACH)
                                                             : in_row_slot + 4'(REACH);
    stage3_spare <= (in_row_slot == '0) ? 4'(SLOTS - 1) : in_row_slot - 4'd1;
    stage3_row_end <= in_row_end;
    stage3_band_end <= in_band_end;
    stage3_mix_weight <= (stage2_conf_excess[8] || stage2_conf_excess == '0) ? '0
                       : (ramp[11:8] != '0) ? 8'd255 : ramp[7:0];
  end

  // STAGE 3: TAP POSITIONS

  // Window position of a tap's luma and chroma for pixel 0, from the
  // fraction of the rounded centre and the column step.
  function automatic logic [7:0] tap_columns(int k, logic [9:0] fraction, logic odd_centre,
                                             logic signed [9:0] step);
    logic signed [13:0] sum;
    logic signed [3:0]  column;
    logic [3:0]         luma;
    logic [3:0]         chroma;
    sum = $signed({4'b0, fraction}) + 14'(k * 4) * 14'(step);
    column = 4'(sum >>> 10);
    luma = 4'(column + 4'(REACH));
    if (odd_centre == column[0]) chroma = luma;
    else if (column < 0) chroma = luma + 4'd1;
    else chroma = luma - 4'd1;
    return {chroma, luma};
  endfunction

  function automatic logic [3:0] tap_row(logic signed [3:0] k, logic [3:0] centre_slot, logic signed [9:0] step);
    logic signed [11:0] product;
    logic signed [4:0]  row;
    logic signed [5:0]  slot;
    product = 12'(k) * 12'(step) + 12'sd128;
    row = 5'(product >>> 8);
    slot = $signed({2'b0, centre_slot}) + 6'(row);
    if (slot < 0) slot = slot + 6'(SLOTS);
    else if (slot >= 6'(SLOTS)) slot = slot - 6'(SLOTS);
    return slot[3:0];
  endfunction

  logic [TAPS-1:0][3:0] next_slot_of_tap;
  logic [TAPS-1:0][3:0] next_luma_a;
  logic [TAPS-1:0][3:0] next_chroma_a;
  logic [TAPS-1:0][3:0] next_luma_b;
  logic [TAPS-1:0][3:0] next_chroma_b;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      {next_chroma_a[t], next_luma_a[t]} = tap_columns(t - REACH, stage3_fraction_a, stage3_odd_a, stage3_step_x);
      {next_chroma_b[t], next_luma_b[t]} = tap_columns(t - REACH, stage3_fraction_b, stage3_odd_b, stage3_step_x);
      next_slot_of_tap[t] = tap_row(4'(t - REACH), stage3_centre_slot, stage3_step_y);
    end
  end

  logic stage3_clk;

  mbc_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_mode),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    tap_slot <= next_slot_of_tap;
    a_tap_luma <= next_luma_a;
    a_tap_chroma <= next_chroma_a;
    b_tap_luma <= next_luma_b;
    b_tap_chroma <= next_chroma_b;
    a_offset <= stage3_offset_a;
    b_offset <= stage3_offset_b;
    group_spare <= stage3_spare;
    group_taps <= stage2_taps;
  end

  // SIDEBAND

  // Every stage register holds its group for a whole frame, which covers
  // the issue, so the sideband is read from them directly.
  assign side_valid = group_valid;
  assign side_pix = in_pix;
  assign side_sof = in_sof;
  assign side_sol = in_sol;
  assign side_fid = in_fid;
  assign side_weight_a = stage2_weight_a;
  assign side_mix_weight = stage3_mix_weight;
  assign side_pass = stage2_pass;

  // READ SCHEDULE

  // Every SRAM of a reference reads the same word in a slot, and both
  // references read the same halves, so one half per SRAM and one word per
  // reference are registered.
  logic [2:0]     spare_macro;
  logic [REACH:0] read_enable;
  logic [REACH:0] read_half;
  logic [6:0]     read_word_a;
  logic [6:0]     read_word_b;

  assign spare_macro = stage3_spare[3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      for (int j = 0; j <= REACH; j++) begin
        read_enable[j] <= reading_next && (next_slot <= 3'd1 || spare_macro != 3'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading_next) begin
      for (int j = 0; j <= REACH; j++) begin
        read_half[j] <= (spare_macro == 3'(j)) ? !stage3_spare[0] : next_slot[1];
      end
      read_word_a <= next_slot[0] ? stage3_second_a : stage3_first_a;
      read_word_b <= next_slot[0] ? stage3_second_b : stage3_first_b;
    end
  end

  assign a_read_enable = read_enable;
  assign b_read_enable = read_enable;

  always_comb begin
    for (int j = 0; j <= REACH; j++) begin
      a_read_address[j] = {read_half[j], read_word_a};
      b_read_address[j] = {read_half[j], read_word_b};
    end
  end

  // ROW RELEASE

  // The last read of a group is in slot 3; the rows it frees are handed
  // to the writer from slot 4 on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else if (flush) begin
      released <= flush_row;
    end else if (reading && frame_slot == 3'd3 && stage3_row_end) begin
      released <= released + (stage3_band_end ? 6'(2 * REACH + 1) : 6'd1);
    end
  end

endmodule
