// Reset synchronizer with asynchronous assertion and synchronous release.
module mbc_reset_sync #(
  parameter bit PORT_STAGE = 1'b0
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic port_enable
);

  logic stage1;
  logic stage2;

  // Assert asynchronously so that reset acts without a running clock. These are
  // the only asynchronous resets in the design.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Pin drives the reset directly in test mode
  assign rst_n = test_mode ? rst_pin_n : stage2;

  // PORT STAGE
  // A third stage that only gates the north readies. Those readies are registers with a
  // synchronous reset, so without it they would stay high until the first clock edge of the
  // reset. It follows the second stage, so that the first feeds nothing else, and its fanout
  // is small, so the ready outputs keep their short paths.
  if (PORT_STAGE) begin : g_port
    logic ready_stage;

    always_ff @(posedge clk or negedge rst_pin_n) begin
      if (!rst_pin_n)
        ready_stage <= 1'b0;
      else
        ready_stage <= stage2;
    end

    assign port_enable = ready_stage;
  end else begin : g_no_port
    assign port_enable = 1'b1;
  end

endmodule
