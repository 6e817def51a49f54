// Halo receiver and checker that plays a neighbouring copy on a credit-style link.
module mbc_tb_halo_sink #(
  parameter string NAME = "halo"
) (
  input  logic        clk,
  input  int          cycle,
  input  logic [31:0] seed,
  input  int          stall_percent,
  input  logic        flush,          // neighbour in reset
  input  logic        idle_side,      // edge side: ready stays low, valid must too
  input  logic        unchecked,      // beats are taken but not compared
  input  logic        jump,
  input  int          jump_index,
  input  logic        allow_restart,  // the next sof may start the restart frame
  input  int          restart_index,
  input  logic        allow_notice,   // a restart notice may come at any beat
  input  int          notice_fid,     // fid of such a notice, -1 for any
  input  int          limit,
  input  logic [84:0] got,
  input  logic        valid,
  output logic        ready,
  input  logic [84:0] expected,       // case beat at index
  input  logic [84:0] restart_beat,   // case beat at restart_index
  output int          index,
  output logic        restarted,
  output logic        noticed         // a notice came since the last jump
);

  localparam int DEPTH = 8;

  int          position = 0;
  int          fill = 0;
  logic        pin_valid = 1'b0;       // input register
  logic        accepting = 1'b0;       // ready register
  logic [1:0]  ready_history = '0;     // ready one and two cycles back
  logic        jumped = 1'b0;
  logic        notice_seen = 1'b0;
  logic [31:0] state = 32'h0;
  string       test_name = "";

  initial
    void'($value$plusargs("test=%s", test_name));

  assign index = position;
  assign ready = accepting;
  assign restarted = jumped;
  assign noticed = notice_seen;

  function automatic logic [31:0] advance(input logic [31:0] value);
    logic [31:0] next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s: %s", test_name, NAME, reason);
    $error("%s: %s: %s", test_name, NAME, reason);
    $finish;
  endtask

  // A notice (sof without sol) carries reference A's flag and the frame
  // that the sender now waits for. It may come while a restart is allowed
  // and not yet seen, with the restart frame's fid, or wherever the bench
  // opens it.
  task automatic check_notice();
    automatic logic pending = allow_restart && !jumped;
    automatic int   wanted = pending ? int'(restart_beat[84:83]) : notice_fid;
    if (!pending && !allow_notice)
      fail($sformatf("unexpected notice at cycle %0d before beat %0d: %h (fid %0d)", cycle, position, got,
                     got[84:83]));
    if (got[80] || (wanted >= 0 && int'(got[84:83]) != wanted))
      fail($sformatf("notice at cycle %0d before beat %0d: ref %b fid %0d, expected ref 0 fid %0d", cycle, position,
                     got[80], got[84:83], wanted));
  endtask

  always_ff @(posedge clk) begin
    automatic logic [31:0] random = advance((state == 32'h0) ? (seed ^ 32'h74c1e0d3) | 32'h1 : state);
    automatic logic pop = fill > 0 && int'(random % 100) >= stall_percent;
    automatic int next_fill = fill + int'(pin_valid) - int'(pop);
    state <= random;
    ready_history <= {ready_history[0], accepting};

    if (flush || jump) begin
      fill <= 0;
      pin_valid <= 1'b0;
      accepting <= 1'b0;
      notice_seen <= 1'b0;
      if (jump) begin
        position <= jump_index;
        jumped <= 1'b0;
      end
    end else begin
      if (next_fill > DEPTH)
        fail($sformatf("receiver FIFO overran at cycle %0d (beat %0d)", cycle, position));
      fill <= next_fill;
      pin_valid <= valid;
      accepting <= !idle_side && DEPTH - next_fill > 4 && int'(random[15:8] % 100) >= stall_percent / 2;

      if (valid) begin
        if (idle_side && !unchecked)
          fail($sformatf("valid high at cycle %0d on an edge side", cycle));
        if (!ready_history[1])
          fail($sformatf("beat %0d sent at cycle %0d without ready two cycles before", position, cycle));
        if (unchecked) begin
          position <= position + 1;
        end else if (got[81] && !got[82]) begin
          check_notice();
          notice_seen <= 1'b1;
        end else if (position >= limit) begin
          fail($sformatf("unexpected beat %0d at cycle %0d: %h", position, cycle, got));
        end else if (got === expected) begin
          position <= position + 1;
        end else if (allow_restart && !jumped && got[81] && got === restart_beat) begin
          if (!notice_seen)
            fail($sformatf("the restart frame started at cycle %0d without a notice ahead of it (beat %0d, fid %0d)",
                           cycle, position, got[84:83]));
          position <= restart_index + 1;
          jumped <= 1'b1;
          notice_seen <= 1'b0;
        end else begin
          fail($sformatf("beat %0d (fid %0d row %0d beat %0d) at cycle %0d: expected %h, got %h (fid %0d, sof %b, sol %b, ref %b)",
                         position, expected[84:83], position / 32, position % 32, cycle, expected, got, got[84:83],
                         got[81], got[82], got[80]));
        end
      end
    end
  end

endmodule
