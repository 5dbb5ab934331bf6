// ----------------------------------------------------------------------------
// context_logic.sv - Part 1 contexts for the four samples of a stripe column
// ----------------------------------------------------------------------------

module context_logic (
  input  logic [1:0]      orientation,
  input  logic [3:0]      own_sig,
  input  logic [3:0]      own_sign,
  input  logic [3:0]      left_sig,
  input  logic [3:0]      left_sign,
  input  logic [3:0]      right_sig,
  input  logic [3:0]      right_sign,
  input  logic [2:0]      above_sig,
  input  logic            above_sign,
  input  logic [2:0]      below_sig,
  input  logic            below_sign,
  output logic [3:0][3:0] zero_context,
  output logic [3:0][2:0] sign_context,
  output logic [3:0]      sign_flip,
  output logic [3:0]      neighbour_any
);

  localparam logic [1:0] ORIENT_HL = 2'd1;
  localparam logic [1:0] ORIENT_HH = 2'd3;

  // Significance and sign of the three columns, extended by the rows above
  // and below the stripe (index 0 is the row above, 5 the row below).
  logic [5:0] left_column;
  logic [5:0] own_column;
  logic [5:0] right_column;
  logic [5:0] own_negative;

  assign left_column  = {below_sig[0], left_sig, above_sig[0]};
  assign own_column   = {below_sig[1], own_sig, above_sig[1]};
  assign right_column = {below_sig[2], right_sig, above_sig[2]};
  assign own_negative = {below_sign, own_sign, above_sign};

  // ==========================================================================
  // Zero coding (Table D.1)
  // ==========================================================================

  function automatic logic [3:0] zero_table(input logic [1:0] band, input logic [1:0] horizontal,
                                            input logic [1:0] vertical, input logic [2:0] diagonal);
    logic [1:0] across;
    logic [1:0] along;
    logic [2:0] crossed;
    if (band == ORIENT_HH) begin
      crossed = 3'(horizontal) + 3'(vertical);
      if (diagonal >= 3'd3) begin
        return 4'd8;
      end
      if (diagonal == 3'd2) begin
        return (crossed >= 3'd1) ? 4'd7 : 4'd6;
      end
      if (diagonal == 3'd1) begin
        return (crossed >= 3'd2) ? 4'd5 : ((crossed == 3'd1) ? 4'd4 : 4'd3);
      end
      return (crossed >= 3'd2) ? 4'd2 : 4'(crossed);
    end
    across = (band == ORIENT_HL) ? vertical : horizontal;
    along  = (band == ORIENT_HL) ? horizontal : vertical;
    if (across == 2'd2) begin
      return 4'd8;
    end
    if (across == 2'd1) begin
      if (along != 2'd0) begin
        return 4'd7;
      end
      return (diagonal != 3'd0) ? 4'd6 : 4'd5;
    end
    if (along == 2'd2) begin
      return 4'd4;
    end
    if (along == 2'd1) begin
      return 4'd3;
    end
    return (diagonal >= 3'd2) ? 4'd2 : 4'(diagonal);
  endfunction

  // ==========================================================================
  // Sign coding (Table D.3), context 9 + offset
  // ==========================================================================

  function automatic logic [1:0] contribution(input logic sig_a, input logic neg_a,
                                              input logic sig_b, input logic neg_b);
    logic positive;
    logic negative;
    positive = (sig_a && !neg_a) || (sig_b && !neg_b);
    negative = (sig_a && neg_a) || (sig_b && neg_b);
    // 2'b01 is +1, 2'b11 is -1, 2'b00 is 0 (opposite signs cancel)
    return {negative && !positive, positive ^ negative};
  endfunction

  logic [3:0][1:0] horizontal_count;
  logic [3:0][1:0] vertical_count;
  logic [3:0][2:0] diagonal_count;
  logic [3:0][1:0] horizontal_sign;
  logic [3:0][1:0] vertical_sign;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      horizontal_count[row] = 2'(left_column[row + 1]) + 2'(right_column[row + 1]);
      vertical_count[row]   = 2'(own_column[row]) + 2'(own_column[row + 2]);
      diagonal_count[row]   = 3'(left_column[row]) + 3'(left_column[row + 2])
                            + 3'(right_column[row]) + 3'(right_column[row + 2]);
      neighbour_any[row]    = left_column[row] | left_column[row + 1] | left_column[row + 2]
                            | right_column[row] | right_column[row + 1] | right_column[row + 2]
                            | own_column[row] | own_column[row + 2];
      zero_context[row]     = zero_table(orientation, horizontal_count[row], vertical_count[row],
                                         diagonal_count[row]);

      horizontal_sign[row] = contribution(left_sig[row], left_sign[row], right_sig[row], right_sign[row]);
      vertical_sign[row]   = contribution(own_column[row], own_negative[row],
                                          own_column[row + 2], own_negative[row + 2]);
      case ({horizontal_sign[row], vertical_sign[row]})
        4'b0101: {sign_context[row], sign_flip[row]} = {3'd4, 1'b0};
        4'b0100: {sign_context[row], sign_flip[row]} = {3'd3, 1'b0};
        4'b0111: {sign_context[row], sign_flip[row]} = {3'd2, 1'b0};
        4'b0001: {sign_context[row], sign_flip[row]} = {3'd1, 1'b0};
        4'b0011: {sign_context[row], sign_flip[row]} = {3'd1, 1'b1};
        4'b1101: {sign_context[row], sign_flip[row]} = {3'd2, 1'b1};
        4'b1100: {sign_context[row], sign_flip[row]} = {3'd3, 1'b1};
        4'b1111: {sign_context[row], sign_flip[row]} = {3'd4, 1'b1};
        default: {sign_context[row], sign_flip[row]} = {3'd0, 1'b0};
      endcase
    end
  end

endmodule
