// ----------------------------------------------------------------------------
// fakeram_256x64_model.sv - 256x64 SRAM macro model for the lane testbench
// ----------------------------------------------------------------------------

// A write replaces the word (the kit model ORs it in), and rd_out is unknown
// in every cycle without ce_in, so a read of a cycle without a grant shows up.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
