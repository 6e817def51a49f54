// Ring driver and reader on ring_clk.
module mbc_tb_ring #(
  parameter int DELAY = 2             // command registers between ring_in and ring_out
) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic ring_in_data,
  output logic ring_in_shift,
  output logic ring_in_update,
  input  logic ring_out_data,
  input  logic ring_out_shift,
  input  logic ring_out_update
);

  logic [255:0]     received = '0;
  int               received_count = 0;
  logic [DELAY-1:0] shift_history = '0;
  logic [DELAY-1:0] update_history = '0;
  int               settled = 0;      // ring_clk edges since ring_rst_n rose
  logic [1:0]       reset_history = '0;  // the last two edges saw the reset
  logic             released = 1'b0;  // the ring reset has ended once
  string            test_name = "";

  initial
    void'($value$plusargs("test=%s", test_name));

  initial begin
    ring_in_data = 1'b0;
    ring_in_shift = 1'b0;
    ring_in_update = 1'b0;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: ring: %s", test_name, reason);
    $error("%s: ring: %s", test_name, reason);
    $finish;
  endtask

  // READ BACK
  // A capture passes as shift and update together and carries no chain bit.
  always_ff @(posedge ring_clk) begin
    if (ring_out_shift && !ring_out_update) begin
      received <= {ring_out_data, received[255:1]};
      received_count <= received_count + 1;
    end
  end

  // PROTOCOL
  always_ff @(posedge ring_clk) begin
    shift_history <= {shift_history[DELAY-2:0], ring_in_shift};
    update_history <= {update_history[DELAY-2:0], ring_in_update};
    settled <= ring_rst_n ? settled + 1 : 0;
    reset_history <= {reset_history[0], !ring_rst_n || (!test_mode && settled < 2)};
    released <= released || ring_rst_n;

    // The logic sees the reset at every edge while the pin is low and at the
    // two edges after it rises, or at none of those two in test mode. The
    // outputs are low at each edge that follows such an edge. At power-up the
    // synchronizer needs one edge more.
    if ((released ? reset_history[0] : &reset_history)
        && (ring_out_data !== 1'b0 || ring_out_shift !== 1'b0 || ring_out_update !== 1'b0))
      fail($sformatf("ring_out_* not low at %0t during ring reset or the first cycle after it", $time));
    if (ring_rst_n && settled >= DELAY + 2) begin
      if ($isunknown({ring_out_data, ring_out_shift, ring_out_update}))
        fail($sformatf("ring_out_* unknown at %0t", $time));
      if (ring_out_shift !== shift_history[DELAY-1] || ring_out_update !== update_history[DELAY-1])
        fail($sformatf("ring_out_shift/update at %0t are not the commands of %0d cycles before", $time, DELAY));
    end
  end

  // COMMANDS
  // Commands change at the falling edge, half a cycle clear of the edge that samples them.
  task automatic command(input logic data, input logic shift, input logic update);
    @(negedge ring_clk);
    ring_in_data = data;
    ring_in_shift = shift;
    ring_in_update = update;
  endtask

  task automatic hold(input int cycles);
    repeat (cycles) command(1'b0, 1'b0, 1'b0);
  endtask

  task automatic write(input logic [255:0] bits, input int count);
    for (int i = 0; i < count; i++)
      command(bits[i], 1'b1, 1'b0);
    command(1'b0, 1'b0, 1'b0);
  endtask

  task automatic update();
    command(1'b0, 1'b0, 1'b1);
    command(1'b0, 1'b0, 1'b0);
  endtask

  task automatic capture();
    command(1'b0, 1'b1, 1'b1);
  endtask

  // Capture, then shift count bits out while refill goes in behind them.
  task automatic read(input int count, input logic [255:0] refill, output logic [255:0] bits, output int bits_seen);
    automatic int start = received_count;
    capture();
    write(refill, count);
    for (int wait_cycles = 0; wait_cycles < 4 * DELAY + 8 && received_count < start + count; wait_cycles++)
      @(negedge ring_clk);
    bits = received >> (256 - count);
    bits_seen = received_count - start;
  endtask

endmodule
