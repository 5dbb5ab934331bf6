// ----------------------------------------------------------------------------
// ht_quad_coder.sv - CxtVLC, U-VLC and MagSgn words of one quad
// ----------------------------------------------------------------------------

module ht_quad_coder (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             advance,
  input  logic             in_valid,
  input  logic             in_initial,
  input  logic             in_pair_second,
  input  logic             in_last_in_row,
  input  logic             in_last,
  input  logic [3:0]       in_rho,
  input  logic [2:0]       in_context,
  input  logic [3:0]       in_u_bound,
  input  logic [3:0]       in_u,
  input  logic [3:0]       in_eps,
  input  logic [3:0][12:0] in_v,
  input  logic             in_mel_valid,
  input  logic             in_mel_symbol,

  output logic             mel_valid,
  output logic [1:0]       mel_count,
  output logic [1:0]       mel_symbol,

  output logic             out_valid,
  output logic             out_last,
  output logic [51:0]      out_magsgn,
  output logic [5:0]       out_magsgn_length,
  output logic [22:0]      out_vlc,
  output logic [4:0]       out_vlc_length
);

  // --------------------------------------------------------------------------
  // Stage 3: code table and U-VLC pieces
  // --------------------------------------------------------------------------
  logic [6:0] codeword;
  logic [2:0] codeword_length;
  logic [3:0] e_k;

  ht_cxt_vlc_table u_table (
    .initial_pair (in_initial),
    .context_q    (in_context),
    .rho          (in_rho),
    .eps          (in_eps),
    .codeword     (codeword),
    .length       (codeword_length),
    .e_k          (e_k)
  );

  logic [3:0] first_u;
  logic       pair_end;
  logic [3:0] pair_u0;
  logic [3:0] pair_u1;
  logic       both_large;
  logic       pair_event;

  assign pair_end   = in_pair_second || in_last_in_row;
  assign pair_u0    = in_pair_second ? first_u : in_u;
  assign pair_u1    = in_pair_second ? in_u : 4'd0;
  assign both_large = in_initial && (pair_u0 > 4'd2) && (pair_u1 > 4'd2);
  assign pair_event = in_initial && pair_end && (pair_u0 != 4'd0) && (pair_u1 != 4'd0);

  always_ff @(posedge clk) begin
    if (advance && in_valid && !in_pair_second) begin
      first_u <= in_u;
    end
  end

  // U-VLC codes, ITU-T T.814 | ISO/IEC 15444-15, 7.3.6, Table 3
  function automatic logic [4:0] prefix(input logic [3:0] value);
    case (value)
      4'd0:    return {2'd0, 3'b000};
      4'd1:    return {2'd1, 3'b001};
      4'd2:    return {2'd2, 3'b010};
      4'd3:    return {2'd3, 3'b100};
      4'd4:    return {2'd3, 3'b100};
      default: return {2'd3, 3'b000};
    endcase
  endfunction

  function automatic logic [7:0] suffix(input logic [3:0] value);
    if (value == 4'd3) begin
      return {3'd1, 5'd0};
    end else if (value == 4'd4) begin
      return {3'd1, 5'd1};
    end else if (value >= 4'd5) begin
      return {3'd5, 5'(value - 4'd5)};
    end else begin
      return {3'd0, 5'd0};
    end
  endfunction

  logic [3:0]      value_0;
  logic [3:0]      value_1;
  logic [3:0][4:0] piece;
  logic [3:0][2:0] piece_length;

  always_comb begin
    logic [4:0] prefix_0;
    logic [4:0] prefix_1;
    logic [7:0] suffix_0;
    logic [7:0] suffix_1;
    value_0  = both_large ? pair_u0 - 4'd2 : pair_u0;
    value_1  = both_large ? pair_u1 - 4'd2 : pair_u1;
    prefix_0 = prefix(value_0);
    prefix_1 = prefix(value_1);
    suffix_0 = suffix(value_0);
    suffix_1 = suffix(value_1);
    piece[0]        = {2'b0, prefix_0[2:0]};
    piece_length[0] = {1'b0, prefix_0[4:3]};
    piece[1]        = {2'b0, prefix_1[2:0]};
    piece_length[1] = {1'b0, prefix_1[4:3]};
    piece[2]        = suffix_0[4:0];
    piece_length[2] = suffix_0[7:5];
    piece[3]        = suffix_1[4:0];
    piece_length[3] = suffix_1[7:5];
    // In the initial line pair a second u of 1 or 2 beside a first u above 2
    // is sent as one bit between the first prefix and suffix.
    if (in_initial && !both_large && (pair_u0 > 4'd2) && (pair_u1 != 4'd0)) begin
      piece[1]        = {4'd0, pair_u1 == 4'd2};
      piece_length[1] = 3'd1;
      piece[3]        = 5'd0;
      piece_length[3] = 3'd0;
    end
    if (!pair_end) begin
      piece        = '0;
      piece_length = '0;
    end
  end

  logic             s3_valid;
  logic             s3_last;
  logic [3:0]       s3_rho;
  logic [3:0]       s3_u_bound;
  logic [3:0]       s3_e_k;
  logic [3:0][12:0] s3_v;
  logic [6:0]       s3_codeword;
  logic [2:0]       s3_codeword_length;
  logic [3:0][4:0]  s3_piece;
  logic [3:0][2:0]  s3_piece_length;

  // Stage registers hold while advance is low; the MEL coder takes the event
  // of this stage only in a cycle with advance.
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      s3_valid  <= 1'b0;
      mel_valid <= 1'b0;
    end else begin
      s3_valid  <= in_valid;
      mel_valid <= in_valid && (in_mel_valid || pair_event);
    end
  end

  always_ff @(posedge stage_clk) begin
    s3_last            <= in_last;
    s3_rho             <= in_rho;
    s3_u_bound         <= in_u_bound;
    s3_e_k             <= e_k;
    s3_v               <= in_v;
    s3_codeword        <= codeword;
    s3_codeword_length <= codeword_length;
    s3_piece           <= piece;
    s3_piece_length    <= piece_length;
    mel_count          <= {1'b0, in_mel_valid} + {1'b0, pair_event};
    mel_symbol         <= in_mel_valid ? {(pair_u0 > 4'd2) && (pair_u1 > 4'd2), in_mel_symbol}
                                       : {1'b0, (pair_u0 > 4'd2) && (pair_u1 > 4'd2)};
  end

  // --------------------------------------------------------------------------
  // MagSgn lengths and word offsets
  // --------------------------------------------------------------------------
  logic [3:0][3:0]  magsgn_length;
  logic [3:0][12:0] magsgn_value;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      magsgn_length[n] = s3_rho[n] ? s3_u_bound - {3'd0, s3_e_k[n]} : 4'd0;
      magsgn_value[n]  = s3_v[n] & ~(13'h1fff << magsgn_length[n]);
    end
  end

  logic [5:0]       offset_1;
  logic [5:0]       offset_2;
  logic [5:0]       offset_3;
  logic [4:0]       vlc_offset_1;
  logic [4:0]       vlc_offset_2;
  logic [4:0]       vlc_offset_3;
  logic [4:0]       vlc_offset_4;

  always_comb begin
    offset_1     = {2'd0, magsgn_length[0]};
    offset_2     = offset_1 + {2'd0, magsgn_length[1]};
    offset_3     = offset_2 + {2'd0, magsgn_length[2]};
    vlc_offset_1 = {2'd0, s3_codeword_length};
    vlc_offset_2 = vlc_offset_1 + {2'd0, s3_piece_length[0]};
    vlc_offset_3 = vlc_offset_2 + {2'd0, s3_piece_length[1]};
    vlc_offset_4 = vlc_offset_3 + {2'd0, s3_piece_length[2]};
  end

  // --------------------------------------------------------------------------
  // Stage 4: word assembly
  // --------------------------------------------------------------------------
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_last          <= s3_last;
    out_magsgn        <= {39'd0, magsgn_value[0]}
                       | ({39'd0, magsgn_value[1]} << offset_1)
                       | ({39'd0, magsgn_value[2]} << offset_2)
                       | ({39'd0, magsgn_value[3]} << offset_3);
    out_magsgn_length <= offset_3 + {2'd0, magsgn_length[3]};
    out_vlc           <= {16'd0, s3_codeword & ~(7'h7f << s3_codeword_length)}
                       | ({18'd0, s3_piece[0]} << vlc_offset_1)
                       | ({18'd0, s3_piece[1]} << vlc_offset_2)
                       | ({18'd0, s3_piece[2]} << vlc_offset_3)
                       | ({18'd0, s3_piece[3]} << vlc_offset_4);
    out_vlc_length    <= vlc_offset_4 + {2'd0, s3_piece_length[3]};
  end

endmodule
