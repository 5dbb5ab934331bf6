// ----------------------------------------------------------------------------
// prefix_adder.sv - parallel-prefix adder for the MQ decision loop
// ----------------------------------------------------------------------------

module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = 5;

  // The level signals are kept so that logic synthesis maps the carry network
  // as it stands instead of folding it back into a ripple chain.
  (* keep *) logic [LEVELS:0][WIDTH:0] generate_bits;
  (* keep *) logic [LEVELS:0][WIDTH:0] propagate_bits;

  // Position 0 holds the carry in
  assign generate_bits[0]  = {left & right, carry_in};
  assign propagate_bits[0] = {left | right, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index <= WIDTH; index++) begin : g_bit
      if (index >= (1 << level)) begin : g_merge
        assign generate_bits[level + 1][index]  = generate_bits[level][index]
                                                 | (propagate_bits[level][index]
                                                    & generate_bits[level][index - (1 << level)]);
        assign propagate_bits[level + 1][index] = propagate_bits[level][index]
                                                 & propagate_bits[level][index - (1 << level)];
      end else begin : g_pass
        assign generate_bits[level + 1][index]  = generate_bits[level][index];
        assign propagate_bits[level + 1][index] = propagate_bits[level][index];
      end
    end
  end

  assign sum       = left ^ right ^ generate_bits[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule
