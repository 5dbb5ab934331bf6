// ----------------------------------------------------------------------------
// ht_magsgn_packer.sv - MagSgn accumulator, stuffing and output beats
// ----------------------------------------------------------------------------

module ht_magsgn_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        in_valid,
  input  logic [51:0] in_bits,
  input  logic [5:0]  in_count,
  input  logic        flush,
  output logic        room,

  input  logic        out_enable,
  output logic        ms_valid,
  input  logic        ms_ready,
  output logic [63:0] ms_data,
  output logic [3:0]  ms_bytes,

  output logic        done,
  output logic [11:0] length
);

  logic [127:0] accumulator;
  logic [7:0]   count;
  logic         flag;
  logic         finished;
  logic [1:0]   fifo_count;

  // --------------------------------------------------------------------------
  // Stuffing chain
  // --------------------------------------------------------------------------
  // A byte after 0xFF holds 7 bits, so the start of byte i is 8i minus the
  // stuffed bytes preceding it. The chain runs on one flag per byte: the second
  // half is worked out for each of its six possible starts and then selected.
  // After the flush, eight ones are appended once to pad the last byte. A
  // beat then takes two cycles: the chain on the padded window decides how
  // many bytes the beat holds, then the beat leaves. Beats with at least 72
  // data bits do not wait for this.
  logic [71:0] window;
  logic        padded;
  logic        pad_now;
  logic        plan_valid;
  logic        plan_final;
  logic [3:0]  plan_bytes;
  logic [63:0] all_ones;

  assign window  = accumulator[71:0];
  assign pad_now = flush && !padded;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      all_ones[j] = &window[j +: 8];
    end
  end

  typedef struct packed {
    logic       flag;
    logic [2:0] stuffed_count;
    logic [3:0] stuffed;
  } chain_t;

  function automatic chain_t chain4(input logic [31:0] ones, input logic incoming);
    chain_t     result;
    logic [3:0] stuffed_flags;
    logic       previous;
    logic [2:0] skip;
    logic       ones_here;
    previous = incoming;
    skip     = 3'b001;
    for (int i = 0; i < 4; i++) begin
      ones_here = skip[0] && ones[8 * i];
      if (i > 0) begin
        ones_here = ones_here || (skip[1] && ones[8 * i - 1]);
      end
      if (i > 1) begin
        ones_here = ones_here || (skip[2] && ones[8 * i - 2]);
      end
      stuffed_flags[i] = previous;
      if (previous) begin
        skip = {skip[1:0], 1'b0};
      end
      previous = !previous && ones_here;
    end
    result.stuffed       = stuffed_flags;
    result.flag          = previous;
    result.stuffed_count = {1'b0, skip[2], skip[1]};
    return result;
  endfunction

  chain_t          first_half;
  chain_t [5:0]    second_candidate;
  chain_t          second_half;
  logic [7:0]      stuffed;
  logic [3:0]      stuffed_total;
  logic [5:0][3:0] candidate_total;
  logic [7:0][7:0] beat_byte;
  logic [6:0]      beat_consumed;

  always_comb begin
    first_half = chain4(all_ones[31:0], flag);
    for (int c = 0; c < 3; c++) begin
      for (int f = 0; f < 2; f++) begin
        second_candidate[2 * c + f] = chain4(all_ones[32 - c +: 32], f[0]);
      end
    end
    second_half = second_candidate[{first_half.stuffed_count[1:0], 1'b0} + {3'd0, first_half.flag}];
    stuffed     = {second_half.stuffed, first_half.stuffed};
    for (int c = 0; c < 3; c++) begin
      for (int f = 0; f < 2; f++) begin
        candidate_total[2 * c + f] = 4'(c) + {1'b0, second_candidate[2 * c + f].stuffed_count};
      end
    end
    stuffed_total = candidate_total[{first_half.stuffed_count[1:0], 1'b0} + {3'd0, first_half.flag}];
    beat_consumed = 7'd64 - {3'd0, stuffed_total};

    // Byte i starts 8i - p bits in, with p stuffed bytes before it (at most
    // four, since stuffed bytes never follow each other).
    for (int i = 0; i < 8; i++) begin
      logic [2:0] preceding;
      logic [7:0] value;
      preceding = 3'd0;
      for (int k = 0; k < 8; k++) begin
        if (k < i) begin
          preceding = preceding + {2'd0, stuffed[k]};
        end
      end
      value = '0;
      for (int p = 0; p < 5; p++) begin
        if ((p <= i) && (preceding == 3'(p))) begin
          value = window[8 * i - p +: 8];
        end
      end
      if (stuffed[i]) begin
        value[7] = 1'b0;
      end
      beat_byte[i] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Emission
  // --------------------------------------------------------------------------
  // A beat leaves in normal flow only with at least 8 raw bits behind it, so a
  // trailing 0xFF, which termination drops, is never sent early. After the
  // flush a beat leaves whenever bits are left; it is the last one when it
  // holds them all.
  logic       space;
  logic       emit;
  logic       final_beat;
  logic [3:0] last_bytes;
  logic       fifo_push;
  logic       fifo_pop;

  // The comparisons with the count are made for every start a byte can have,
  // ahead of the chain.
  always_comb begin
    logic [3:0] touched;
    logic [2:0] preceding;
    touched   = 4'd0;
    preceding = 3'd0;
    for (int i = 0; i < 8; i++) begin
      logic below;
      below = 1'b0;
      for (int p = 0; p < 5; p++) begin
        if ((p <= i) && (preceding == 3'(p)) && (8'(8 * i - p + 8) < count)) begin
          below = 1'b1;
        end
      end
      if (below) begin
        touched = 4'(i + 1);
      end
      preceding = preceding + {2'd0, stuffed[i]};
    end
    // byte i is 0xFF exactly when byte i+1 is stuffed
    last_bytes = touched;
    if ((touched != 4'd0) && ((touched == 4'd8) ? second_half.flag : stuffed[touched[2:0]])) begin
      last_bytes = touched - 4'd1;
    end
  end

  assign space      = (fifo_count != 2'd2) && !finished;
  assign emit       = space && ((count >= (padded ? 8'd80 : 8'd72)) || plan_valid);
  assign final_beat = plan_valid && plan_final;
  assign fifo_push  = emit && !(final_beat && (plan_bytes == 4'd0));

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------
  // The new word is placed at count, or at count - 64 + stuffed bytes when a
  // beat leaves in the same cycle. Its coarse shift depends on registered
  // state only; the chain adds at most 4 positions at the end.
  logic         emit_early;
  logic [7:0]   word_offset;
  logic [127:0] word_placed;
  logic [127:0] next_accumulator;
  logic [7:0]   count_more;
  logic [4:0][7:0] count_less;
  logic [4:0]   room_less;
  logic [5:0]   room_candidate;
  logic [7:0]   next_count;
  logic [1:0]   next_fifo_count;
  logic [3:0]   length_added;

  assign emit_early  = space && (count >= (padded ? 8'd80 : 8'd72));
  assign word_offset = emit_early ? count - 8'd64 : count;

  always_comb begin
    logic [51:0] word;
    logic [5:0]  word_count;
    word        = pad_now ? 52'hff : in_bits;
    word_count  = pad_now ? 6'd8 : in_count;
    word_placed = (in_valid || pad_now) ? ({76'd0, word} << word_offset) : 128'd0;
    count_more  = count + ((in_valid || pad_now) ? {2'd0, word_count} : 8'd0);
    for (int k = 0; k < 5; k++) begin
      count_less[k] = count_more - 8'(64 - k);
      room_less[k]  = (count_less[k] <= 8'd76)
                   || ((count_less[k] >= 8'd72) && (fifo_count - {1'b0, fifo_pop} != 2'd1));
    end
    if (emit) begin
      next_accumulator = ((accumulator >> 60) >> (4'd4 - stuffed_total)) | (word_placed << stuffed_total);
      next_count       = count_less[stuffed_total[2:0]];
    end else begin
      next_accumulator = accumulator | word_placed;
      next_count       = count_more;
    end
    next_fifo_count = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    for (int k = 0; k < 6; k++) begin
      logic [3:0] total;
      total             = candidate_total[k];
      room_candidate[k] = room_less[total[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
      count       <= '0;
      flag        <= 1'b0;
      finished    <= 1'b0;
      padded      <= 1'b0;
      room        <= 1'b1;
      length      <= '0;
    end else if (start) begin
      accumulator <= '0;
      count       <= '0;
      flag        <= 1'b0;
      finished    <= 1'b0;
      padded      <= 1'b0;
      room        <= 1'b1;
      length      <= '0;
    end else begin
      accumulator <= (emit && final_beat) ? 128'd0 : next_accumulator;
      count       <= (emit && final_beat) ? 8'd0 : next_count;
      if (pad_now) begin
        padded <= 1'b1;
      end
      length <= length + {8'd0, length_added};
      if (emit) begin
        flag <= second_half.flag;
      end
      if (emit && final_beat) begin
        finished <= 1'b1;
      end
      if (emit) begin
        room <= room_candidate[{first_half.stuffed_count[1:0], 1'b0} + {3'd0, first_half.flag}];
      end else begin
        room <= (count_more <= 8'd76) || ((count_more >= 8'd72) && (next_fifo_count != 2'd2));
      end
    end
  end

  // The length follows one cycle later, away from the chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      length_added <= '0;
    end else if (emit) begin
      length_added <= final_beat ? plan_bytes : 4'd8;
    end else begin
      length_added <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= padded && !start && !emit && !finished;
    end
    plan_final <= (count <= {1'b0, beat_consumed} + 8'd8);
    plan_bytes <= last_bytes;
  end

  // --------------------------------------------------------------------------
  // Output beats
  // --------------------------------------------------------------------------
  logic [1:0][67:0] fifo_entry;
  logic             fifo_head;
  logic [67:0]      fifo_out;
  logic             fifo_tail;

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    logic        entry_clk;
    logic [67:0] fifo_entry_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_entry_word <= {final_beat ? plan_bytes : 4'd8, beat_byte};
    end

    assign fifo_entry[e] = fifo_entry_word;
  end

  assign fifo_pop = ms_valid && ms_ready;
  assign ms_valid = out_enable && (fifo_count != 2'd0);
  assign fifo_out = fifo_entry[fifo_head];
  assign ms_data  = fifo_out[63:0];
  assign ms_bytes = fifo_out[67:64];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
    end else if (start) begin
      fifo_count <= '0;
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
    end else begin
      fifo_count <= next_fifo_count;
      if (fifo_push) begin
        fifo_tail <= !fifo_tail;
      end
      if (fifo_pop) begin
        fifo_head <= !fifo_head;
      end
    end
  end

  assign done = finished && (fifo_count == 2'd0) && (length_added == 4'd0);

endmodule
