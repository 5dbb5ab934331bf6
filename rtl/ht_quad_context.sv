// ----------------------------------------------------------------------------
// ht_quad_context.sv - quad significance, exponents, context and U_q
// ----------------------------------------------------------------------------

module ht_quad_context (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [3:0]       cleanup_plane,
  input  logic [4:0]       last_column,

  input  logic             advance,
  input  logic             in_valid,
  input  logic [3:0][12:0] in_sample,
  input  logic [3:0]       in_line_pair,
  input  logic [3:0]       in_index,
  input  logic             in_last_in_row,
  input  logic             in_last,

  output logic             out_valid,
  output logic             out_initial,
  output logic             out_pair_second,
  output logic             out_last_in_row,
  output logic             out_last,
  output logic [3:0]       out_rho,
  output logic [2:0]       out_context,
  output logic [3:0]       out_u_bound,
  output logic [3:0]       out_u,
  output logic [3:0]       out_eps,
  output logic [3:0][12:0] out_v,
  output logic             out_mel_valid,
  output logic             out_mel_symbol
);

  // --------------------------------------------------------------------------
  // Sample decode
  // --------------------------------------------------------------------------
  logic [3:0][11:0] magnitude;
  logic [3:0][11:0] mu_minus_one;
  logic [3:0]       sigma;
  logic [3:0][3:0]  exponent;
  logic [3:0][12:0] v;

  function automatic logic [3:0] bit_length(input logic [11:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 12; b++) begin
      if (value[b]) begin
        length = 4'(b + 1);
      end
    end
    return length;
  endfunction

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [12:0] sample;
      sample          = in_sample[n];
      magnitude[n]    = sample[11:0] >> cleanup_plane;
      sigma[n]        = (magnitude[n] != 12'd0);
      mu_minus_one[n] = magnitude[n] - 12'd1;
      exponent[n]     = sigma[n] ? bit_length(mu_minus_one[n]) + 4'd1 : 4'd0;
      v[n]            = {mu_minus_one[n], sample[12]};
    end
  end

  // --------------------------------------------------------------------------
  // Previous line pair, one word per column pair
  // --------------------------------------------------------------------------
  logic [15:0][9:0] row_pair;
  logic [9:0]       this_pair;
  logic [9:0]       next_pair;
  logic             west_sigma;
  logic [3:0]       west_exponent;
  logic [3:0]       left_rho;
  logic [4:0]       column;
  logic             north_sigma_0;
  logic             north_sigma_1;
  logic             north_east_sigma;
  logic [3:0]       north_exponent_0;
  logic [3:0]       north_exponent_1;
  logic [3:0]       north_east_exponent;
  logic             north_west_sigma;
  logic [3:0]       north_west_exponent;
  logic             east_valid;
  logic             first_in_row;
  logic [3:0]       rho;
  logic [2:0]       context_q;
  logic [3:0]       neighbour_exponent;

  assign column              = {in_index, 1'b0};
  assign first_in_row        = (in_index == 4'd0);
  assign east_valid          = (column + 5'd2 <= last_column) && (in_index != 4'd15);
  assign this_pair           = row_pair[in_index];
  assign next_pair           = row_pair[in_index + 4'd1];
  assign north_sigma_0       = this_pair[0];
  assign north_exponent_0    = this_pair[4:1];
  assign north_sigma_1       = this_pair[5];
  assign north_exponent_1    = this_pair[9:6];
  assign north_east_sigma    = east_valid && next_pair[0];
  assign north_east_exponent = east_valid ? next_pair[4:1] : 4'd0;
  assign north_west_sigma    = !first_in_row && west_sigma;
  assign north_west_exponent = first_in_row ? 4'd0 : west_exponent;
  assign rho                 = sigma;

  function automatic logic [3:0] max2(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  always_comb begin
    logic [3:0] west_rho;
    west_rho = first_in_row ? 4'd0 : left_rho;
    if (in_line_pair == 4'd0) begin
      context_q = {west_rho[3], west_rho[2], west_rho[1] | west_rho[0]};
    end else begin
      context_q = {north_sigma_1 | north_east_sigma, west_rho[3] | west_rho[2], north_west_sigma | north_sigma_0};
    end
    neighbour_exponent = max2(max2(north_west_exponent, north_exponent_0), max2(north_exponent_1, north_east_exponent));
  end

  // Column 2k-1 of the line pair above is saved in west_* before the quad to
  // the left overwrites it.
  logic quad_clk;

  clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    west_sigma    <= north_sigma_1;
    west_exponent <= north_exponent_1;
    left_rho      <= rho;
  end

  for (genvar w = 0; w < 16; w++) begin : g_row_word
    logic       word_clk;
    logic [9:0] row_pair_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && in_valid && (in_index == 4'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      row_pair_word <= {exponent[3], sigma[3], exponent[1], sigma[1]};
    end

    assign row_pair[w] = row_pair_word;
  end

  // --------------------------------------------------------------------------
  // Stage 1 register
  // --------------------------------------------------------------------------
  logic             s1_valid;
  logic             s1_initial;
  logic             s1_pair_second;
  logic             s1_last_in_row;
  logic             s1_last;
  logic [3:0]       s1_rho;
  logic [2:0]       s1_context;
  logic [3:0]       s1_neighbour_exponent;
  logic [3:0][3:0]  s1_exponent;
  logic [3:0][12:0] s1_v;

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s1_initial            <= (in_line_pair == 4'd0);
    s1_pair_second        <= in_index[0];
    s1_last_in_row        <= in_last_in_row;
    s1_last               <= in_last;
    s1_rho                <= rho;
    s1_context            <= context_q;
    s1_neighbour_exponent <= neighbour_exponent;
    s1_exponent           <= exponent;
    s1_v <= v;
  end

  // --------------------------------------------------------------------------
  // Exponent bound
  // --------------------------------------------------------------------------
  logic [3:0] exponent_max;
  logic       gamma;
  logic [3:0] kappa;
  logic [3:0] u_bound;
  logic [3:0] u;
  logic [3:0] eps;

  always_comb begin
    exponent_max = max2(max2(s1_exponent[0], s1_exponent[1]), max2(s1_exponent[2], s1_exponent[3]));
    gamma        = (s1_rho & (s1_rho - 4'd1)) != 4'd0;
    if (!s1_initial && gamma && (s1_neighbour_exponent > 4'd2)) begin
      kappa = s1_neighbour_exponent - 4'd1;
    end else begin
      kappa = 4'd1;
    end
    u_bound = max2(exponent_max, kappa);
    u       = u_bound - kappa;
    for (int n = 0; n < 4; n++) begin
      eps[n] = (u != 4'd0) && s1_rho[n] && (s1_exponent[n] == exponent_max);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_initial     <= s1_initial;
    out_pair_second <= s1_pair_second;
    out_last_in_row <= s1_last_in_row;
    out_last        <= s1_last;
    out_rho         <= s1_rho;
    out_context     <= s1_context;
    out_u_bound     <= u_bound;
    out_u           <= u;
    out_eps         <= eps;
    out_v           <= s1_v;
    out_mel_valid   <= s1_valid && (s1_context == 3'd0);
    out_mel_symbol  <= (s1_rho != 4'd0);
  end

endmodule
