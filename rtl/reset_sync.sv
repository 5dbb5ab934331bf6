// ----------------------------------------------------------------------------
// reset_sync.sv - reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // Scan drives the reset straight from the pin
  assign rst = test_mode ? ~reset_n : stage2;

endmodule
