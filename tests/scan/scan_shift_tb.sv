// Shifts a walking one and a pseudo-random stream through every scan chain of the netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = CHAINS - 1;
  localparam realtime CORE_PERIOD = 10ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RING_OFFSET = 3.3ns;  // no fixed phase to clk

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_BLOCK
  `SCAN_BLOCK dut (
`else
  mbc dut (
`endif
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #RING_OFFSET;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // CHAIN DESCRIPTION
  int length [CHAINS];
  bit out_parity [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int handle;
    int chain;
    int position;
    int parity;
    string line;
    string instance_name;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %d %s %d", chain, position, instance_name, parity) != 4)
        $fatal(1, "bad line in %s: %s", path, line);
      if (chain < 0 || chain >= CHAINS || position != length[chain])
        $fatal(1, "chain %0d: position %0d out of order", chain, position);
      length[chain]++;
      out_parity[chain] = parity[0];
    end
    $fclose(handle);
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
  endtask

  // STIMULUS
  // Each chain sees one 1 in a field of zeros as long as the longest chain, then a
  // pseudo-random field of that length, then zeros to flush it.
  bit stream [CHAINS][];

  task automatic make_streams();
    logic [15:0] lfsr;
    foreach (stream[chain]) begin
      stream[chain] = new[3 * longest + 1];
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle <= 3 * longest; cycle++) begin
        if (cycle < longest) begin
          stream[chain][cycle] = cycle == 0;
        end else if (cycle < 2 * longest) begin
          stream[chain][cycle] = lfsr[0];
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end
  endtask

  // SHIFT
  // Data changes and scan_out is sampled at the falling edge, half a period away from
  // the capturing edge.
  int errors [CHAINS];
  int first_error [CHAINS];

  task automatic shift(int chain);
    logic expected;
    first_error[chain] = -1;
    scan_in[chain] = stream[chain][0];
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      if (chain == RING_CHAIN)
        @(negedge ring_clk);
      else
        @(negedge clk);
      if (cycle >= length[chain] - 1) begin
        expected = stream[chain][cycle - length[chain] + 1] ^ out_parity[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0)
            first_error[chain] = cycle;
          errors[chain]++;
        end
      end
      scan_in[chain] = stream[chain][cycle + 1];
    end
  endtask

  initial begin
    string path;
    int passed;
    int failed;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    read_chains(path);
    make_streams();

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && errors[chain] == 0) begin
        $display("chain %2d: %5d flops, passed", chain, length[chain]);
        passed++;
      end else if (length[chain] == 0) begin
        $display("chain %2d: empty, failed", chain);
        failed++;
      end else begin
        $display("chain %2d: %5d flops, failed: %0d bits wrong, first at shift %0d",
                 chain, length[chain], errors[chain], first_error[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
