// ----------------------------------------------------------------------------
// fakeram7_128x64.sv - simulation model of the 128x64 SRAM macro
// ----------------------------------------------------------------------------

// The kit ships this macro as an empty stub. The model follows the kit's
// fakeram_256x64 model, except that a write replaces the word (the kit model
// ORs it in) and rd_out is unknown in every cycle without ce_in.

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  localparam int WORDS = 128;

  reg [63:0] mem [0:WORDS-1];

  always @(posedge clk) begin
    if (ce_in) begin
      // Unknown control corrupts the whole array
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < WORDS; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
