// South stream receiver and checker.
module mbc_tb_sink #(
  parameter string NAME = "s"
) (
  input  logic        clk,
  input  int          cycle,
  input  logic [31:0] seed,
  input  int          stall_percent,
  input  logic        flush,          // core reset: nothing on the stream counts
  input  logic        jump,
  input  int          jump_index,
  input  int          limit,          // running index no beat may reach
  input  logic [83:0] got,
  input  logic        valid,
  output logic        ready,
  input  logic [83:0] expected,       // case beat at index
  input  logic        allow_restart,  // the next sof may start the restart frame
  input  int          restart_index,
  input  logic [83:0] restart_beat,   // case beat at restart_index
  output int          index           // running index of the next beat
);

  int          position = 0;
  logic        accepting = 1'b0;
  logic        held = 1'b0;
  logic [83:0] held_beat;
  logic        jumped = 1'b0;
  logic [31:0] state = 32'h0;
  string       test_name = "";

  assign index = position;
  assign ready = accepting;

  initial
    void'($value$plusargs("test=%s", test_name));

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

  always_ff @(posedge clk) begin
    automatic logic [31:0] random = advance((state == 32'h0) ? (seed ^ 32'h1d872b41) | 32'h1 : state);
    state <= random;
    accepting <= int'(random % 100) >= stall_percent;

    if (flush || jump) begin
      held <= 1'b0;
      if (jump) begin
        position <= jump_index;
        jumped <= 1'b0;
      end
    end else begin
      if (held && !valid)
        fail($sformatf("valid fell at cycle %0d before beat %0d transferred", cycle, position));
      if (held && got !== held_beat)
        fail($sformatf("beat %0d changed at cycle %0d while held: %h, then %h", position, cycle, held_beat, got));

      if (valid && accepting) begin
        if (position >= limit)
          fail($sformatf("unexpected beat %0d at cycle %0d: %h", position, cycle, got));
        if (got === expected) begin
          position <= position + 1;
        end else if (allow_restart && !jumped && got[80] && got === restart_beat) begin
          position <= restart_index + 1;
          jumped <= 1'b1;
        end else begin
          fail($sformatf("beat %0d (fid %0d row %0d group %0d) at cycle %0d: expected %h, got %h (fid %0d, sof %b, sol %b)",
                         position, expected[83:82], (position % 2560) / 320, position % 320, cycle, expected, got,
                         got[83:82], got[80], got[81]));
        end
      end
      held <= valid && !accepting;
      held_beat <= got;
    end
  end

endmodule
