// Clock gate check, bound to every mbc_clock_gate of the design.
module mbc_gate_rule (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTED = 4;    // failures printed for each gate

  logic    enable_at_edge = 1'b0;
  logic    test_at_edge = 1'b0;
  realtime edge_time = 0.0;
  logic    started = 1'b0;
  logic    closed_seen = 1'b0;     // a cycle with enable and test enable low
  int      pulses = 0;
  int      pulses_before = 0;
  int      failures = 0;
  logic    open;

  // EDGE
  // The values read at the rising edge are those before it, which the gate's
  // latch holds through the high phase.
  always @(posedge clk) begin
    enable_at_edge <= enable;
    test_at_edge <= test_enable;
    edge_time <= $realtime;
  end

  assign open = enable_at_edge | test_at_edge;

  // PULSES
  // Every rising edge of the gated clock is counted, so a glitch in the high
  // phase shows up as a second pulse.
  always @(posedge gated_clk)
    pulses <= pulses + 1;

  // CHECK
  // A cycle whose gate state is unknown (enable X before reset, outside test
  // mode) is skipped, and so is the first cycle, before which the latch may
  // not have seen a whole low phase.
  always @(negedge clk) begin
    if (started && !$isunknown(open)) begin
      if (pulses != pulses_before + int'(open)) begin
        failures++;
        if (failures <= REPORTED)
          $error("gate rule: %m gave %0d pulses at the clk edge of %0.3f ns with enable %b and test enable %b",
                 pulses - pulses_before, edge_time, enable_at_edge, test_at_edge);
      end
      if (!open)
        closed_seen = 1'b1;
    end
    pulses_before = pulses;
    started = 1'b1;
  end

  // Every run has cycles in which each gate's enable is low, so a gate that
  // never closed has its enable or test enable tied high, which the pulse
  // check alone accepts.
  final begin
    if (failures > REPORTED)
      $error("gate rule: %m broke the rule in %0d cycles, the first %0d of them reported",
             failures, REPORTED);
    if (!closed_seen)
      $error("gate rule: %m never closed in %0.3f ns, enable %b and test enable %b",
             $realtime, enable, test_enable);
  end

endmodule

bind mbc_clock_gate mbc_gate_rule u_gate_rule (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
