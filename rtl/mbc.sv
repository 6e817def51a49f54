// Motion blur concealment block for one stripe.
module mbc #(
  parameter int REACH     = 3,
  parameter int OUT_DEPTH = 8
) (
  // NORTH
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [159:0] n_refa_data,
  input  logic         n_refa_sof,
  input  logic         n_refa_sol,
  input  logic [1:0]   n_refa_fid,
  input  logic         n_refa_valid,
  output logic         n_refa_ready,
  input  logic [159:0] n_refb_data,
  input  logic         n_refb_sof,
  input  logic         n_refb_sol,
  input  logic [1:0]   n_refb_fid,
  input  logic         n_refb_valid,
  output logic         n_refb_ready,
  input  logic [10:0]  n_vec_mvx,
  input  logic [10:0]  n_vec_mvy,
  input  logic [7:0]   n_vec_conf,
  input  logic [79:0]  n_vec_pix,
  input  logic         n_vec_sof,
  input  logic         n_vec_sol,
  input  logic [1:0]   n_vec_fid,
  input  logic         n_vec_valid,
  output logic         n_vec_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,         // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */

  // SOUTH
  output logic [79:0]  s_pix,
  output logic         s_sof,
  output logic         s_sol,
  output logic [1:0]   s_fid,
  output logic         s_valid,
  input  logic         s_ready,
  output logic [15:0]  scan_out,

  // WEST
  input  logic [79:0]  hw_in_data,
  input  logic         hw_in_ref,
  input  logic         hw_in_sof,
  input  logic         hw_in_sol,
  input  logic [1:0]   hw_in_fid,
  input  logic         hw_in_valid,
  output logic         hw_in_ready,
  output logic [79:0]  hw_out_data,
  output logic         hw_out_ref,
  output logic         hw_out_sof,
  output logic         hw_out_sol,
  output logic [1:0]   hw_out_fid,
  output logic         hw_out_valid,
  input  logic         hw_out_ready,
  input  logic         ring_in_data,
  input  logic         ring_in_shift,
  input  logic         ring_in_update,

  // EAST
  input  logic [79:0]  he_in_data,
  input  logic         he_in_ref,
  input  logic         he_in_sof,
  input  logic         he_in_sol,
  input  logic [1:0]   he_in_fid,
  input  logic         he_in_valid,
  output logic         he_in_ready,
  output logic [79:0]  he_out_data,
  output logic         he_out_ref,
  output logic         he_out_sof,
  output logic         he_out_sol,
  output logic [1:0]   he_out_fid,
  output logic         he_out_valid,
  input  logic         he_out_ready,
  output logic         ring_out_data,
  output logic         ring_out_shift,
  output logic         ring_out_update
);

  // RESETS AND TEST
  logic core_rst_n;
  logic core_port_enable;
  logic ring_domain_rst_n;
  logic shift_hold;

  mbc_reset_sync #(
    .PORT_STAGE (1'b1)
  ) u_core_reset (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .port_enable (core_port_enable)
  );

  mbc_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_pin_n   (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_domain_rst_n),
    .port_enable ()
  );

  assign shift_hold = test_mode & scan_en;
  assign scan_out   = '0;

  // INPUT READIES
  // Low from the moment rst_n falls, so that no beat transfers into a unit in reset. The north
  // readies pass the port stage; the halo readies are their receivers' registers.
  logic refa_ready;
  logic refb_ready;
  logic vec_ready;
  logic west_pin_ready;
  logic east_pin_ready;

  assign n_refa_ready = refa_ready & core_port_enable;
  assign n_refb_ready = refb_ready & core_port_enable;
  assign n_vec_ready  = vec_ready & core_port_enable;
  assign hw_in_ready  = west_pin_ready;
  assign he_in_ready  = east_pin_ready;

  // CONFIGURATION
  logic [98:0] shadow;
  logic        request;
  logic        acknowledge;
  logic        want;
  logic        cfg_apply;
  logic        cfg_waiting;
  logic        cfg_enable;
  logic        cfg_edge_west;
  logic        cfg_edge_east;
  logic [7:0]  cfg_phase;
  logic [7:0]  cfg_weight_a;
  logic [7:0]  cfg_conf_lo;
  logic [7:0]  cfg_conf_hi;
  logic [7:0]  cfg_conf_slope;
  logic [7:0]  cfg_mag_t1;
  logic [7:0]  cfg_mag_t2;
  logic [7:0]  cfg_mag_t3;
  logic [7:0]  cfg_tap_conf;
  logic [23:0] cfg_taps;

  logic        frame_locked;
  logic        writer_sync_error;
  logic        writer_restart_seen;
  logic        sched_sync_error;
  logic        status_sync_error;
  logic        status_restart_seen;

  mbc_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data),
    .ring_out_shift  (ring_out_shift),
    .ring_out_update (ring_out_update),
    .shadow          (shadow),
    .request         (request),
    .acknowledge     (acknowledge),
    .want            (want),
    .core_status     ({status_restart_seen, status_sync_error, frame_locked, cfg_waiting})
  );

  mbc_config_sync u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .shadow         (shadow),
    .request        (request),
    .acknowledge    (acknowledge),
    .want           (want),
    .apply          (cfg_apply),
    .cfg_waiting    (cfg_waiting),
    .cfg_enable     (cfg_enable),
    .cfg_edge_west  (cfg_edge_west),
    .cfg_edge_east  (cfg_edge_east),
    .cfg_phase      (cfg_phase),
    .cfg_weight_a   (cfg_weight_a),
    .cfg_conf_lo    (cfg_conf_lo),
    .cfg_conf_hi    (cfg_conf_hi),
    .cfg_conf_slope (cfg_conf_slope),
    .cfg_mag_t1     (cfg_mag_t1),
    .cfg_mag_t2     (cfg_mag_t2),
    .cfg_mag_t3     (cfg_mag_t3),
    .cfg_tap_conf   (cfg_tap_conf),
    .cfg_taps       (cfg_taps)
  );

  // STICKY STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_sync_error   <= 1'b0;
      status_restart_seen <= 1'b0;
    end else begin
      if (writer_sync_error || sched_sync_error)
        status_sync_error <= 1'b1;
      if (writer_restart_seen)
        status_restart_seen <= 1'b1;
    end
  end

  // HALO INPUTS
  logic [79:0] west_in_data;
  logic        west_in_ref;
  logic        west_in_sof;
  logic        west_in_sol;
  logic [1:0]  west_in_fid;
  logic        west_in_valid;
  logic        west_in_ready;
  logic [79:0] east_in_data;
  logic        east_in_ref;
  logic        east_in_sof;
  logic        east_in_sol;
  logic [1:0]  east_in_fid;
  logic        east_in_valid;
  logic        east_in_ready;

  mbc_halo_rx u_halo_west (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .accept    (cfg_enable & ~cfg_edge_west),
    .in_data   (hw_in_data),
    .in_ref    (hw_in_ref),
    .in_sof    (hw_in_sof),
    .in_sol    (hw_in_sol),
    .in_fid    (hw_in_fid),
    .in_valid  (hw_in_valid),
    .in_ready  (west_pin_ready),
    .out_data  (west_in_data),
    .out_ref   (west_in_ref),
    .out_sof   (west_in_sof),
    .out_sol   (west_in_sol),
    .out_fid   (west_in_fid),
    .out_valid (west_in_valid),
    .out_ready (west_in_ready)
  );

  mbc_halo_rx u_halo_east (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .accept    (cfg_enable & ~cfg_edge_east),
    .in_data   (he_in_data),
    .in_ref    (he_in_ref),
    .in_sof    (he_in_sof),
    .in_sol    (he_in_sol),
    .in_fid    (he_in_fid),
    .in_valid  (he_in_valid),
    .in_ready  (east_pin_ready),
    .out_data  (east_in_data),
    .out_ref   (east_in_ref),
    .out_sof   (east_in_sof),
    .out_sol   (east_in_sol),
    .out_fid   (east_in_fid),
    .out_valid (east_in_valid),
    .out_ready (east_in_ready)
  );

  // WRITER
  logic                   a_write_valid;
  logic                   a_write_ready;
  logic [3:0]             a_write_slot;
  logic [6:0]             a_write_word;
  logic [239:0]           a_write_data;
  logic                   b_write_valid;
  logic                   b_write_ready;
  logic [3:0]             b_write_slot;
  logic [6:0]             b_write_word;
  logic [239:0]           b_write_data;
  logic [5:0]             complete_a;
  logic [5:0]             complete_b;
  logic [5:0]             released;
  logic [1:0]             frame_fid;
  logic                   frame_run;
  logic                   flush;
  logic [5:0]             flush_row;
  logic [3:0]             flush_slot;
  logic                   sched_idle;
  logic                   vec_run;

  mbc_writer #(
    .REACH (REACH)
  ) u_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .cfg_edge_west  (cfg_edge_west),
    .cfg_edge_east  (cfg_edge_east),
    .refa_data      (n_refa_data),
    .refa_sof       (n_refa_sof),
    .refa_sol       (n_refa_sol),
    .refa_fid       (n_refa_fid),
    .refa_valid     (n_refa_valid),
    .refa_ready     (refa_ready),
    .refb_data      (n_refb_data),
    .refb_sof       (n_refb_sof),
    .refb_sol       (n_refb_sol),
    .refb_fid       (n_refb_fid),
    .refb_valid     (n_refb_valid),
    .refb_ready     (refb_ready),
    .west_in_data   (west_in_data),
    .west_in_ref    (west_in_ref),
    .west_in_sof    (west_in_sof),
    .west_in_sol    (west_in_sol),
    .west_in_fid    (west_in_fid),
    .west_in_valid  (west_in_valid),
    .west_in_ready  (west_in_ready),
    .east_in_data   (east_in_data),
    .east_in_ref    (east_in_ref),
    .east_in_sof    (east_in_sof),
    .east_in_sol    (east_in_sol),
    .east_in_fid    (east_in_fid),
    .east_in_valid  (east_in_valid),
    .east_in_ready  (east_in_ready),
    .west_out_data  (hw_out_data),
    .west_out_ref   (hw_out_ref),
    .west_out_sof   (hw_out_sof),
    .west_out_sol   (hw_out_sol),
    .west_out_fid   (hw_out_fid),
    .west_out_valid (hw_out_valid),
    .west_out_ready (hw_out_ready),
    .east_out_data  (he_out_data),
    .east_out_ref   (he_out_ref),
    .east_out_sof   (he_out_sof),
    .east_out_sol   (he_out_sol),
    .east_out_fid   (he_out_fid),
    .east_out_valid (he_out_valid),
    .east_out_ready (he_out_ready),
    .a_write_valid  (a_write_valid),
    .a_write_ready  (a_write_ready),
    .a_write_slot   (a_write_slot),
    .a_write_word   (a_write_word),
    .a_write_data   (a_write_data),
    .b_write_valid  (b_write_valid),
    .b_write_ready  (b_write_ready),
    .b_write_slot   (b_write_slot),
    .b_write_word   (b_write_word),
    .b_write_data   (b_write_data),
    .complete_a     (complete_a),
    .complete_b     (complete_b),
    .released       (released),
    .frame_fid      (frame_fid),
    .frame_run      (frame_run),
    .flush          (flush),
    .flush_row      (flush_row),
    .flush_slot     (flush_slot),
    .sched_idle     (sched_idle),
    .vec_run        (vec_run),
    .frame_locked   (frame_locked),
    .sync_error     (writer_sync_error),
    .restart_seen   (writer_restart_seen)
  );

  // LINE BUFFERS
  logic [REACH:0]          a_read_enable;
  logic [REACH:0][7:0]     a_read_address;
  logic [REACH:0][255:0]   a_read_data;
  logic [REACH:0]          b_read_enable;
  logic [REACH:0][7:0]     b_read_address;
  logic [REACH:0][255:0]   b_read_data;

  mbc_linebuf #(
    .REACH (REACH)
  ) u_linebuf (
    .clk            (clk),
    .shift_hold     (shift_hold),
    .a_write_valid  (a_write_valid),
    .a_write_ready  (a_write_ready),
    .a_write_slot   (a_write_slot),
    .a_write_word   (a_write_word),
    .a_write_data   (a_write_data),
    .b_write_valid  (b_write_valid),
    .b_write_ready  (b_write_ready),
    .b_write_slot   (b_write_slot),
    .b_write_word   (b_write_word),
    .b_write_data   (b_write_data),
    .a_read_enable  (a_read_enable),
    .a_read_address (a_read_address),
    .a_read_data    (a_read_data),
    .b_read_enable  (b_read_enable),
    .b_read_address (b_read_address),
    .b_read_data    (b_read_data)
  );

  // SCHEDULER
  logic                     group_valid;
  logic [3:0]               group_spare;
  logic [2:0]               group_taps;
  logic [3:0]               a_offset;
  logic [3:0]               b_offset;
  logic [2*REACH:0][3:0]    tap_slot;
  logic [2*REACH:0][3:0]    a_tap_luma;
  logic [2*REACH:0][3:0]    a_tap_chroma;
  logic [2*REACH:0][3:0]    b_tap_luma;
  logic [2*REACH:0][3:0]    b_tap_chroma;
  logic                     side_valid;
  logic [79:0]              side_pix;
  logic [7:0]               side_weight_a;
  logic [7:0]               side_mix_weight;
  logic                     side_pass;
  logic                     side_sof;
  logic                     side_sol;
  logic [1:0]               side_fid;
  logic                     out_pop;

  mbc_sched #(
    .REACH     (REACH),
    .OUT_DEPTH (OUT_DEPTH)
  ) u_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .vec_mvx         (n_vec_mvx),
    .vec_mvy         (n_vec_mvy),
    .vec_conf        (n_vec_conf),
    .vec_pix         (n_vec_pix),
    .vec_sof         (n_vec_sof),
    .vec_sol         (n_vec_sol),
    .vec_fid         (n_vec_fid),
    .vec_valid       (n_vec_valid),
    .vec_ready       (vec_ready),
    .cfg_enable      (cfg_enable),
    .cfg_phase       (cfg_phase),
    .cfg_weight_a    (cfg_weight_a),
    .cfg_conf_lo     (cfg_conf_lo),
    .cfg_conf_hi     (cfg_conf_hi),
    .cfg_conf_slope  (cfg_conf_slope),
    .cfg_mag_t1      (cfg_mag_t1),
    .cfg_mag_t2      (cfg_mag_t2),
    .cfg_mag_t3      (cfg_mag_t3),
    .cfg_tap_conf    (cfg_tap_conf),
    .cfg_taps        (cfg_taps),
    .cfg_apply       (cfg_apply),
    .frame_fid       (frame_fid),
    .frame_run       (frame_run),
    .flush           (flush),
    .flush_row       (flush_row),
    .flush_slot      (flush_slot),
    .vec_run         (vec_run),
    .idle            (sched_idle),
    .complete_a      (complete_a),
    .complete_b      (complete_b),
    .released        (released),
    .a_read_enable   (a_read_enable),
    .a_read_address  (a_read_address),
    .b_read_enable   (b_read_enable),
    .b_read_address  (b_read_address),
    .group_valid     (group_valid),
    .group_spare     (group_spare),
    .group_taps      (group_taps),
    .a_offset        (a_offset),
    .b_offset        (b_offset),
    .tap_slot        (tap_slot),
    .a_tap_luma      (a_tap_luma),
    .a_tap_chroma    (a_tap_chroma),
    .b_tap_luma      (b_tap_luma),
    .b_tap_chroma    (b_tap_chroma),
    .side_valid      (side_valid),
    .side_pix        (side_pix),
    .side_weight_a   (side_weight_a),
    .side_mix_weight (side_mix_weight),
    .side_pass       (side_pass),
    .side_sof        (side_sof),
    .side_sol        (side_sol),
    .side_fid        (side_fid),
    .out_pop         (out_pop),
    .sync_error      (sched_sync_error)
  );

  // GATHER AND FILTER, REFERENCE A
  logic                  a_tap_valid;
  logic                  a_tap_first;
  logic                  a_tap_last;
  logic [2:0]            a_tap_count;
  logic [REACH:0][79:0]  a_tap_data;
  logic                  a_filtered_valid;
  logic [79:0]           a_filtered;

  mbc_gather #(
    .REACH (REACH)
  ) u_gather_a (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .read_data   (a_read_data),
    .group_valid (group_valid),
    .group_spare (group_spare),
    .group_taps  (group_taps),
    .offset      (a_offset),
    .tap_slot    (tap_slot),
    .tap_luma    (a_tap_luma),
    .tap_chroma  (a_tap_chroma),
    .tap_valid   (a_tap_valid),
    .tap_first   (a_tap_first),
    .tap_last    (a_tap_last),
    .tap_count   (a_tap_count),
    .tap_data    (a_tap_data)
  );

  mbc_filter #(
    .REACH (REACH)
  ) u_filter_a (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .tap_valid      (a_tap_valid),
    .tap_first      (a_tap_first),
    .tap_last       (a_tap_last),
    .tap_count      (a_tap_count),
    .tap_data       (a_tap_data),
    .filtered_valid (a_filtered_valid),
    .filtered       (a_filtered)
  );

  // GATHER AND FILTER, REFERENCE B
  logic                  b_tap_valid;
  logic                  b_tap_first;
  logic                  b_tap_last;
  logic [2:0]            b_tap_count;
  logic [REACH:0][79:0]  b_tap_data;
  logic                  b_filtered_valid;
  logic [79:0]           b_filtered;

  mbc_gather #(
    .REACH (REACH)
  ) u_gather_b (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .read_data   (b_read_data),
    .group_valid (group_valid),
    .group_spare (group_spare),
    .group_taps  (group_taps),
    .offset      (b_offset),
    .tap_slot    (tap_slot),
    .tap_luma    (b_tap_luma),
    .tap_chroma  (b_tap_chroma),
    .tap_valid   (b_tap_valid),
    .tap_first   (b_tap_first),
    .tap_last    (b_tap_last),
    .tap_count   (b_tap_count),
    .tap_data    (b_tap_data)
  );

  mbc_filter #(
    .REACH (REACH)
  ) u_filter_b (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .tap_valid      (b_tap_valid),
    .tap_first      (b_tap_first),
    .tap_last       (b_tap_last),
    .tap_count      (b_tap_count),
    .tap_data       (b_tap_data),
    .filtered_valid (b_filtered_valid),
    .filtered       (b_filtered)
  );

  // MIX AND OUTPUT
  mbc_mix #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_mix (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .filtered_valid  (a_filtered_valid & b_filtered_valid),
    .filtered_a      (a_filtered),
    .filtered_b      (b_filtered),
    .side_valid      (side_valid),
    .side_pix        (side_pix),
    .side_weight_a   (side_weight_a),
    .side_mix_weight (side_mix_weight),
    .side_pass       (side_pass),
    .side_sof        (side_sof),
    .side_sol        (side_sol),
    .side_fid        (side_fid),
    .s_pix           (s_pix),
    .s_sof           (s_sof),
    .s_sol           (s_sol),
    .s_fid           (s_fid),
    .s_valid         (s_valid),
    .s_ready         (s_ready),
    .out_pop         (out_pop)
  );

endmodule
