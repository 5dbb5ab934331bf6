// ----------------------------------------------------------------------------
// ht_bit_packer.sv - bit stream to 4-byte words with HT bit stuffing
// ----------------------------------------------------------------------------

module ht_bit_packer #(
  parameter int RULE     = 0,
  parameter int IN_BITS  = 24,
  parameter int ACC_BITS = 64
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         init,
  input  logic [15:0]                  init_bits,
  input  logic [4:0]                   init_count,
  input  logic                         init_flag,

  input  logic                         in_valid,
  input  logic [IN_BITS-1:0]           in_bits,
  input  logic [$clog2(IN_BITS+1)-1:0] in_count,
  input  logic                         flush,

  output logic                         out_request,
  input  logic                         out_grant,
  output logic [3:0][7:0]              out_bytes,
  output logic [2:0]                   out_count,
  output logic                         idle
);

  localparam int COUNT_BITS = $clog2(ACC_BITS + 1);
  localparam int WIDE_BITS  = ACC_BITS + IN_BITS;

  logic [ACC_BITS-1:0]   accumulator;
  logic [COUNT_BITS-1:0] count;
  logic                  flag;

  // --------------------------------------------------------------------------
  // Byte chain
  // --------------------------------------------------------------------------
  // RULE 0 (SigProp): a byte after 0xFF holds 7 bits under a zero MSB.
  // RULE 1 (MEL): the same with the zero first in bit order; the caller
  // mirrors the bytes. RULE 2 (VLC, MagRef): a byte after one above 0x8F
  // holds 7 bits under a zero MSB when those 7 bits are all ones.
  // Byte i starts 8i - p bits in, with p stuffed bytes before it; stuffed
  // bytes never follow each other, so p is at most 2. The byte tests are made
  // for every candidate start first, and the chain only selects among them.
  logic [3:0][2:0][7:0] candidate;
  logic [3:0][2:0]      candidate_ff;
  logic [3:0][2:0]      candidate_seven;
  logic [3:0][2:0]      candidate_above;
  logic [3:0][1:0]      byte_skip;
  logic [3:0]           byte_stuffed;
  logic [3:0][5:0]      chain_start;
  logic [5:0]           chain_end;
  logic [3:0]           chain_flag;

  for (genvar i = 0; i < 4; i++) begin : g_byte
    for (genvar p = 0; p < 3; p++) begin : g_skip
      if (p <= i) begin : g_start
        assign candidate[i][p] = accumulator[8 * i - p +: 8];
      end else begin : g_none
        assign candidate[i][p] = 8'd0;
      end
      assign candidate_ff[i][p]    = (candidate[i][p] == 8'hff);
      assign candidate_seven[i][p] = (candidate[i][p][6:0] == 7'h7f);
      assign candidate_above[i][p] = (candidate[i][p] > 8'h8f);
    end
  end

  always_comb begin
    logic       previous;
    logic [1:0] skip;
    previous = flag;
    skip     = 2'd0;
    for (int i = 0; i < 4; i++) begin
      logic [2:0] seven;
      logic [2:0] above;
      logic [2:0] ones;
      seven          = candidate_seven[i];
      above          = candidate_above[i];
      ones           = candidate_ff[i];
      byte_skip[i]   = skip;
      chain_start[i] = 6'(8 * i) - {4'd0, skip};
      if (RULE == 2) begin
        byte_stuffed[i] = previous && seven[skip];
        previous        = !byte_stuffed[i] && above[skip];
      end else begin
        byte_stuffed[i] = previous;
        previous        = !byte_stuffed[i] && ones[skip];
      end
      chain_flag[i] = previous;
      skip          = skip + {1'b0, byte_stuffed[i]};
    end
    chain_end = 6'd32 - {4'd0, skip};
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0][7:0] starts;
      logic [7:0]      window;
      starts = candidate[i];
      window = starts[byte_skip[i]];
      if (!byte_stuffed[i]) begin
        out_bytes[i] = window;
      end else if (RULE == 1) begin
        out_bytes[i] = {window[6:0], 1'b0};
      end else begin
        out_bytes[i] = {1'b0, window[6:0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Emission
  // --------------------------------------------------------------------------
  // The flush closes the last byte with zero bits, and under RULE 0 and 1 a
  // stream that ends on 0xFF gets a 0x00 byte after it. Bytes past the end in
  // the last word are zero.
  logic       full_word;
  logic [2:0] touched;
  logic       extra;
  logic       last_word;
  logic       more_left;
  logic       emit;
  logic       emit_shift;

  always_comb begin
    touched = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (COUNT_BITS'(chain_start[i]) < count) begin
        touched = 3'(i + 1);
      end
    end
    if (RULE == 2) begin
      extra = 1'b0;
    end else if (touched == 3'd0) begin
      extra = flag;
    end else begin
      extra = (touched != 3'd4) && (out_bytes[touched - 3'd1] == 8'hff);
    end
  end

  assign full_word   = (count >= COUNT_BITS'(32));
  assign last_word   = flush && !full_word;
  assign out_count   = full_word ? 3'd4 : touched + {2'd0, extra};
  assign out_request = full_word || (last_word && ((count != '0) || ((RULE != 2) && flag)));
  assign more_left   = (touched == 3'd4) && (COUNT_BITS'(chain_end) < count);
  assign emit        = out_request && out_grant;
  assign emit_shift  = emit && (full_word || more_left);
  assign idle        = last_word && (out_count == 3'd0) && !in_valid;

  logic [WIDE_BITS-1:0]       merged;
  logic [WIDE_BITS-1:0]       shifted;
  logic [COUNT_BITS-1:0]      count_more;
  logic [3:0][COUNT_BITS-1:0] count_less;

  // Counts after the word for each possible length, ahead of the chain
  always_comb begin
    count_more = count + (in_valid ? COUNT_BITS'(in_count) : '0);
    for (int k = 0; k < 4; k++) begin
      count_less[k] = count_more - COUNT_BITS'(32 + (k == 0 ? 0 : k - 4));
    end
  end

  always_comb begin
    merged = {{IN_BITS{1'b0}}, accumulator};
    if (in_valid) begin
      merged = merged | ({{ACC_BITS{1'b0}}, in_bits} << count);
    end
    case ({emit_shift, chain_end[1:0]})
      3'b100:  shifted = merged >> 32;
      3'b111:  shifted = merged >> 31;
      3'b110:  shifted = merged >> 30;
      default: shifted = merged;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
      count       <= '0;
      flag        <= 1'b0;
    end else if (init) begin
      accumulator <= {{(ACC_BITS - 16){1'b0}}, init_bits};
      count       <= COUNT_BITS'(init_count);
      flag        <= init_flag;
    end else if (emit && !emit_shift) begin
      accumulator <= '0;
      count       <= '0;
      flag        <= (touched == 3'd4) && chain_flag[3];
    end else begin
      accumulator <= shifted[ACC_BITS-1:0];
      count       <= emit_shift ? count_less[chain_end[1:0]] : count_more;
      if (emit_shift) begin
        flag <= chain_flag[3];
      end
    end
  end

  // The writer serves every stream within a few cycles, so the accumulator never fills; this
  // holds the sizes chosen for each stream to that. The bits kept are those of the accumulator
  // and the input, less the word shifted out when one is emitted in the same cycle.
  no_overflow: assert property (
    @(posedge clk) disable iff (rst)
      !in_valid || ({1'b0, count} + (COUNT_BITS + 1)'(in_count)
                    - (emit_shift ? (COUNT_BITS + 1)'(chain_end) : '0) <= (COUNT_BITS + 1)'(ACC_BITS)));

endmodule
