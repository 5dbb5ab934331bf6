// ----------------------------------------------------------------------------
// ht_mel_coder.sv - adaptive run-length MEL coder and byte packer
// ----------------------------------------------------------------------------

module ht_mel_coder (
  input  logic            clk,
  input  logic            rst,

  input  logic            start,
  input  logic            in_valid,
  input  logic [1:0]      in_count,
  input  logic [1:0]      in_symbol,
  input  logic            terminate,

  output logic            out_request,
  input  logic            out_grant,
  output logic [3:0][7:0] out_bytes,
  output logic [2:0]      out_count,
  output logic            idle
);

  // --------------------------------------------------------------------------
  // MEL exponents, ITU-T T.814 | ISO/IEC 15444-15, 7.3.3
  // --------------------------------------------------------------------------
  function automatic logic [2:0] mel_exponent(input logic [3:0] state);
    case (state)
      4'd0, 4'd1, 4'd2:  return 3'd0;
      4'd3, 4'd4, 4'd5:  return 3'd1;
      4'd6, 4'd7, 4'd8:  return 3'd2;
      4'd9, 4'd10:       return 3'd3;
      4'd11:             return 3'd4;
      default:           return 3'd5;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Symbols to bits
  // --------------------------------------------------------------------------
  logic [3:0]  state;
  logic [4:0]  run;
  logic        terminated;
  logic [11:0] bits;
  logic [3:0]  bit_count;
  logic [3:0]  next_state;
  logic [4:0]  next_run;
  logic        tail;

  always_comb begin
    logic [3:0] walk_state;
    logic [4:0] walk_run;
    logic [2:0] exponent;
    logic [5:0] threshold;
    walk_state = state;
    walk_run   = run;
    exponent   = '0;
    threshold  = '0;
    bits       = '0;
    bit_count  = '0;
    for (int e = 0; e < 2; e++) begin
      if (in_valid && (e < in_count)) begin
        exponent  = mel_exponent(walk_state);
        threshold = 6'd1 << exponent;
        if (!in_symbol[e]) begin
          if ({1'b0, walk_run} + 6'd1 == threshold) begin
            bits[bit_count] = 1'b1;
            bit_count       = bit_count + 4'd1;
            walk_run        = 5'd0;
            walk_state      = (walk_state == 4'd12) ? 4'd12 : walk_state + 4'd1;
          end else begin
            walk_run = walk_run + 5'd1;
          end
        end else begin
          bits[bit_count] = 1'b0;
          bit_count       = bit_count + 4'd1;
          for (int b = 4; b >= 0; b--) begin
            if (b < exponent) begin
              bits[bit_count] = walk_run[b];
              bit_count       = bit_count + 4'd1;
            end
          end
          walk_run   = 5'd0;
          walk_state = (walk_state == 4'd0) ? 4'd0 : walk_state - 4'd1;
        end
      end
    end
    next_state = walk_state;
    next_run   = walk_run;
  end

  // A run still open at the end is closed with a 1 bit.
  assign tail = terminate && !terminated && (run != 5'd0);

  logic        coded_valid;
  logic [11:0] coded_bits;
  logic [3:0]  coded_count;
  logic        coded_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= '0;
      run         <= '0;
      terminated  <= 1'b0;
      coded_valid <= 1'b0;
      coded_done  <= 1'b0;
    end else if (start) begin
      state       <= '0;
      run         <= '0;
      terminated  <= 1'b0;
      coded_valid <= 1'b0;
      coded_done  <= 1'b0;
    end else begin
      state       <= next_state;
      run         <= next_run;
      coded_valid <= (in_valid && (bit_count != 4'd0)) || tail;
      coded_bits  <= tail ? 12'd1 : bits;
      coded_count <= tail ? 4'd1 : bit_count;
      if (terminate) begin
        terminated <= 1'b1;
      end
      coded_done <= terminate && terminated;
    end
  end

  // --------------------------------------------------------------------------
  // Bytes
  // --------------------------------------------------------------------------
  logic [3:0][7:0] raw_bytes;

  ht_bit_packer #(
    .RULE     (1),
    .IN_BITS  (12),
    .ACC_BITS (80)
  ) u_packer (
    .clk         (clk),
    .rst         (rst),
    .init        (start),
    .init_bits   (16'd0),
    .init_count  (5'd0),
    .init_flag   (1'b0),
    .in_valid    (coded_valid),
    .in_bits     (coded_bits),
    .in_count    (coded_count),
    .flush       (coded_done),
    .out_request (out_request),
    .out_grant   (out_grant),
    .out_bytes   (raw_bytes),
    .out_count   (out_count),
    .idle        (idle)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] raw;
      logic [7:0] mirrored;
      raw = raw_bytes[i];
      for (int b = 0; b < 8; b++) begin
        mirrored[b] = raw[7 - b];
      end
      out_bytes[i] = mirrored;
    end
  end

endmodule
