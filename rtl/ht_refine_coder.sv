// ----------------------------------------------------------------------------
// ht_refine_coder.sv - HT SigProp and MagRef bits, one column per step
// ----------------------------------------------------------------------------

module ht_refine_coder (
  input  logic            clk,
  input  logic            rst,

  input  logic            start,
  input  logic [4:0]      last_column,
  input  logic [4:0]      height_m1,
  input  logic            causal,
  input  logic            magref,

  input  logic            event_valid,
  input  logic [3:0]      event_stripe,
  input  logic [4:0]      event_column,
  input  logic [3:0][2:0] event_compact,
  input  logic            event_below,
  input  logic            events_done,

  output logic            sp_request,
  input  logic            sp_grant,
  output logic [3:0][7:0] sp_bytes,
  output logic [2:0]      sp_count,
  output logic            mr_request,
  input  logic            mr_grant,
  output logic [3:0][7:0] mr_bytes,
  output logic [2:0]      mr_count,
  output logic            idle
);

  typedef struct packed {
    logic [3:0][2:0] compact;
    logic            below;
  } column_t;

  // --------------------------------------------------------------------------
  // Column window
  // --------------------------------------------------------------------------
  // An event of stripe t, column y carries column y of stripe t-1 and the top
  // row of stripe t below it, so column y-1 of stripe t-1 has all of its
  // neighbours. The last column of a stripe is coded on the next event.
  column_t [2:0] window;
  column_t       incoming;
  logic          step_valid;
  logic [3:0]    step_stripe;
  logic [4:0]    step_column;
  column_t       step_left;
  column_t       step_center;
  column_t       step_right;

  assign incoming.compact = event_compact;
  assign incoming.below   = event_below && !causal;

  always_ff @(posedge clk) begin
    if (rst) begin
      window     <= '0;
      step_valid <= 1'b0;
    end else if (start) begin
      window     <= '0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= 1'b0;
      if (event_valid) begin
        if (event_column == 5'd0) begin
          step_valid  <= (event_stripe >= 4'd2);
          step_stripe <= event_stripe - 4'd2;
          step_column <= last_column;
          step_left   <= window[1];
          step_center <= window[2];
          step_right  <= '0;
          window      <= {incoming, column_t'('0), column_t'('0)};
        end else begin
          step_valid  <= (event_stripe >= 4'd1);
          step_stripe <= event_stripe - 4'd1;
          step_column <= event_column - 5'd1;
          step_left   <= window[1];
          step_center <= window[2];
          step_right  <= incoming;
          window      <= {incoming, window[2], window[1]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Membership and new significance
  // --------------------------------------------------------------------------
  logic [31:0] above;
  logic        above_left;
  logic [3:0]  left_final;
  logic [3:0]  row_valid;
  logic [3:0]  center_sigma;
  logic [3:0]  center_bit;
  logic [3:0]  center_sign;
  logic [3:0]  west;
  logic [3:0]  east;
  logic        north_west;
  logic        north;
  logic        north_east;
  logic [3:0]  member;
  logic [3:0]  final_sigma;
  logic [3:0]  new_sigma;
  logic        first_column;
  logic        group_end;
  logic        previous_final;

  assign first_column = (step_column == 5'd0);
  assign group_end    = (step_column[1:0] == 2'd3) || (step_column == last_column);
  assign north_west   = !first_column && above_left;
  assign north        = above[step_column];
  assign north_east   = (step_column != last_column) && above[step_column + 5'd1];

  logic [3:0][2:0] center_compact;
  logic [3:0][2:0] right_compact;

  assign center_compact = step_center.compact;
  assign right_compact  = step_right.compact;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [2:0] center;
      logic [2:0] right;
      center          = center_compact[r];
      right           = right_compact[r];
      row_valid[r]    = ({step_stripe[2:0], 2'(r)} <= height_m1);
      center_sigma[r] = center[0];
      center_bit[r]   = center[1];
      center_sign[r]  = center[2];
      west[r]         = !first_column && left_final[r];
      east[r]         = right[0];
    end
    previous_final = north;
    for (int r = 0; r < 4; r++) begin
      logic neighbour;
      logic upper;
      logic lower;
      if (r == 0) begin
        upper = north_west | north | north_east;
      end else begin
        upper = west[r - 1] | previous_final | east[r - 1];
      end
      if (r == 3) begin
        lower = (!first_column && step_left.below) | step_center.below | step_right.below;
      end else begin
        lower = west[r + 1] | center_sigma[r + 1] | east[r + 1];
      end
      neighbour      = west[r] | east[r] | upper | lower;
      member[r]      = row_valid[r] && !center_sigma[r] && neighbour;
      new_sigma[r]   = member[r] && center_bit[r];
      final_sigma[r] = center_sigma[r] | new_sigma[r];
      previous_final = final_sigma[r];
    end
  end

  // --------------------------------------------------------------------------
  // Bits of one step
  // --------------------------------------------------------------------------
  logic [3:0]  sig_bits;
  logic [2:0]  sig_count;
  logic [3:0]  sign_bits;
  logic [2:0]  sign_count;
  logic [3:0]  ref_bits;
  logic [2:0]  ref_count;
  logic [15:0] group_signs;
  logic [4:0]  group_count;
  logic [15:0] group_all;
  logic [4:0]  group_all_count;

  always_comb begin
    sig_bits   = '0;
    sig_count  = '0;
    sign_bits  = '0;
    sign_count = '0;
    ref_bits   = '0;
    ref_count  = '0;
    for (int r = 0; r < 4; r++) begin
      if (member[r]) begin
        sig_bits[sig_count[1:0]] = center_bit[r];
        sig_count           = sig_count + 3'd1;
      end
      if (new_sigma[r]) begin
        sign_bits[sign_count[1:0]] = center_sign[r];
        sign_count            = sign_count + 3'd1;
      end
      if (row_valid[r] && center_sigma[r]) begin
        ref_bits[ref_count[1:0]] = center_bit[r];
        ref_count           = ref_count + 3'd1;
      end
    end
    group_all       = group_signs | ({12'd0, sign_bits} << group_count);
    group_all_count = group_count + {2'd0, sign_count};
  end

  logic        sp_in_valid;
  logic [19:0] sp_in_bits;
  logic [4:0]  sp_in_count;
  logic        mr_in_valid;
  logic [3:0]  mr_in_bits;
  logic [2:0]  mr_in_count;
  logic        step_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      above       <= '0;
      left_final  <= '0;
      above_left  <= 1'b0;
      group_signs <= '0;
      group_count <= '0;
      sp_in_valid <= 1'b0;
      mr_in_valid <= 1'b0;
    end else if (start) begin
      above       <= '0;
      left_final  <= '0;
      above_left  <= 1'b0;
      group_signs <= '0;
      group_count <= '0;
      sp_in_valid <= 1'b0;
      mr_in_valid <= 1'b0;
    end else begin
      sp_in_valid <= step_valid;
      mr_in_valid <= step_valid && magref;
      if (step_valid) begin
        left_final          <= final_sigma;
        above[step_column]  <= final_sigma[3];
        above_left          <= above[step_column];
        sp_in_bits          <= {16'd0, sig_bits} | (group_end ? {group_all, 4'd0} >> (3'd4 - sig_count) : 20'd0);
        sp_in_count         <= {2'd0, sig_count} + (group_end ? group_all_count : 5'd0);
        mr_in_bits          <= ref_bits;
        mr_in_count         <= ref_count;
        if (group_end) begin
          group_signs <= '0;
          group_count <= '0;
        end else begin
          group_signs <= group_all;
          group_count <= group_all_count;
        end
      end
    end
  end

  assign step_busy = step_valid || sp_in_valid || mr_in_valid;

  // --------------------------------------------------------------------------
  // Byte packers
  // --------------------------------------------------------------------------
  logic sp_idle;
  logic mr_idle;
  logic flush;

  assign flush = events_done && !event_valid && !step_busy;

  ht_bit_packer #(
    .RULE     (0),
    .IN_BITS  (20),
    .ACC_BITS (80)
  ) u_sigprop_packer (
    .clk         (clk),
    .rst         (rst),
    .init        (start),
    .init_bits   (16'd0),
    .init_count  (5'd0),
    .init_flag   (1'b0),
    .in_valid    (sp_in_valid),
    .in_bits     (sp_in_bits),
    .in_count    (sp_in_count),
    .flush       (flush),
    .out_request (sp_request),
    .out_grant   (sp_grant),
    .out_bytes   (sp_bytes),
    .out_count   (sp_count),
    .idle        (sp_idle)
  );

  ht_bit_packer #(
    .RULE     (2),
    .IN_BITS  (4),
    .ACC_BITS (48)
  ) u_magref_packer (
    .clk         (clk),
    .rst         (rst),
    .init        (start),
    .init_bits   (16'd0),
    .init_count  (5'd0),
    .init_flag   (1'b1),
    .in_valid    (mr_in_valid),
    .in_bits     (mr_in_bits),
    .in_count    (mr_in_count),
    .flush       (flush),
    .out_request (mr_request),
    .out_grant   (mr_grant),
    .out_bytes   (mr_bytes),
    .out_count   (mr_count),
    .idle        (mr_idle)
  );

  assign idle = sp_idle && mr_idle;

endmodule
