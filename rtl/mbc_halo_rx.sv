// Halo link receiver with pin registers and an eight-beat FIFO.
module mbc_halo_rx (
  input  logic        clk,
  input  logic        rst_pin_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        accept,
  input  logic [79:0] in_data,
  input  logic        in_ref,
  input  logic        in_sof,
  input  logic        in_sol,
  input  logic [1:0]  in_fid,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [79:0] out_data,
  output logic        out_ref,
  output logic        out_sof,
  output logic        out_sol,
  output logic [1:0]  out_fid,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int DEPTH = 8;

  // PIN REGISTERS
  logic [84:0] pin_beat;
  logic        pin_valid;

  always_ff @(posedge clk) begin
    pin_beat <= {in_fid, in_sol, in_sof, in_ref, in_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= in_valid;
  end

  // FIFO CONTROL
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  next_count;
  logic        push;
  logic        pop;
  logic [84:0] head;
  logic [2:0]  ready_history;           // in_ready of the last three cycles

  // A beat at the pin register was sent two cycles after the ready it counts on, so it is kept
  // whenever the ready was high three cycles ago, even if accept has fallen since. Beats without
  // that credit, such as the noise on a tied-off edge input, are dropped.
  assign push = pin_valid && ready_history[2];
  assign pop = out_valid && out_ready;
  assign next_count = count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_history <= '0;
    end else begin
      ready_history <= {ready_history[1:0], in_ready};
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= next_count;
    end
  end

  // The ready leaves the block from this register. The reset pin clears it asynchronously, so
  // that it falls with rst_n and no beat is sent into a receiver in reset.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n)
      in_ready <= 1'b0;
    else
      // Four beats can still be on the way when ready falls
      in_ready <= rst_n && accept && next_count <= 4'(DEPTH - 5);
  end

  // FIFO STORAGE
  logic [DEPTH-1:0][84:0] entries;

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic        entry_clk;
    logic [84:0] entry;

    mbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(j)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= pin_beat;
    end

    assign entries[j] = entry;
  end

  // HEAD
  assign head = entries[read_pointer];
  assign out_data = head[79:0];
  assign out_ref = head[80];
  assign out_sof = head[81];
  assign out_sol = head[82];
  assign out_fid = head[84:83];
  assign out_valid = count != 4'd0;

endmodule
