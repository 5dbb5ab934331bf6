// ----------------------------------------------------------------------------
// mq_decoder.sv - MQ arithmetic decoder with two-stage decision loop
// ----------------------------------------------------------------------------

module mq_decoder (
  input  logic        clk,
  input  logic        rst,

  // Segment and context control
  input  logic        segment_start,
  input  logic [7:0]  segment_base,
  input  logic [10:0] segment_offset,
  input  logic [11:0] segment_length,
  input  logic        init_valid,
  output logic        init_done,
  input  logic        contexts_reset,

  // Decision chain from the bit-plane decoder
  input  logic        first_valid,
  input  logic [4:0]  first_context,
  output logic        first_ready,
  input  logic        candidate0_valid,
  input  logic [4:0]  candidate0_context,
  input  logic        candidate1_valid,
  input  logic [4:0]  candidate1_context,
  output logic        decision_valid,
  output logic        decision,
  output logic        idle,
  output logic [31:0] decision_count,

  // Byte buffer read port
  output logic        read_req,
  output logic [7:0]  read_addr,
  input  logic        read_gnt,
  input  logic        read_rvalid,
  input  logic [63:0] read_rdata
);

  localparam int CONTEXTS = 19;

  typedef enum logic [1:0] {
    LOOP_IDLE,
    LOOP_STAGE1,
    LOOP_STAGE2
  } loop_state_t;

  loop_state_t loop_state;

  // Coding registers: interval, code register bits 31..8 and bit counter
  logic [15:0] interval;
  logic [23:0] code;
  logic [3:0]  count;

  // Context states
  logic [CONTEXTS-1:0][5:0] state_index;
  logic [CONTEXTS-1:0]      state_mps;
  logic [4:0]               active_context;

  // Stage 1 to stage 2 registers
  logic [4:0]  s2_context;
  logic        s2_mps;
  logic [15:0] s2_qe_renorm;
  logic [3:0]  s2_qe_shift;
  logic [5:0]  s2_next_mps;
  logic [5:0]  s2_next_lps;
  logic        s2_switch;
  logic [15:0] s2_interval_rest;
  logic        s2_lower;
  logic        s2_exchange;
  logic [15:0] s2_code_upper;

  // Records from the byte fetch
  logic [2:0]  record_count;
  logic [7:0]  record0_value;
  logic        record0_stuffed;
  logic [7:0]  record1_value;
  logic        record1_stuffed;
  logic [1:0]  record_pop;

  mq_byte_fetch u_byte_fetch (
    .clk             (clk),
    .rst             (rst),
    .segment_start   (segment_start),
    .segment_base    (segment_base),
    .segment_offset  (segment_offset),
    .segment_length  (segment_length),
    .read_req        (read_req),
    .read_addr       (read_addr),
    .read_gnt        (read_gnt),
    .read_rvalid     (read_rvalid),
    .read_rdata      (read_rdata),
    .record_count    (record_count),
    .record0_value   (record0_value),
    .record0_stuffed (record0_stuffed),
    .record1_value   (record1_value),
    .record1_stuffed (record1_stuffed),
    .record_pop      (record_pop)
  );

  // ==========================================================================
  // Stage 1: state read, table lookup, interval and code comparisons
  // ==========================================================================

  logic [5:0]  s1_index;
  logic        s1_mps;
  logic [15:0] s1_qe;
  logic [15:0] s1_qe_renorm;
  logic [3:0]  s1_qe_shift;
  logic [5:0]  s1_next_mps;
  logic [5:0]  s1_next_lps;
  logic        s1_switch;
  logic [15:0] s1_interval_rest;
  logic [15:0] code_high;

  assign s1_index = state_index[active_context];
  assign s1_mps   = state_mps[active_context];

  mq_state_table u_state_table (
    .index      (s1_index),
    .qe         (s1_qe),
    .qe_renorm  (s1_qe_renorm),
    .qe_shift   (s1_qe_shift),
    .next_mps   (s1_next_mps),
    .next_lps   (s1_next_lps),
    .switch_mps (s1_switch)
  );

  assign code_high        = code[23:8];
  assign s1_interval_rest = interval - s1_qe;

  // ==========================================================================
  // Stage 2: decision, interval and state update, one-step renormalization
  // ==========================================================================

  logic        records_ready;
  logic        init_step;
  logic        decide_step;
  logic        renormalize;
  logic        lps_update;
  logic        s2_decision;
  logic [15:0] interval_next;
  logic [3:0]  shift;
  logic [23:0] shift_base;
  logic [23:0] code_next;
  logic [3:0]  count_next;
  logic        next_valid;
  logic [4:0]  next_context;

  assign records_ready = record_count >= 3'd2;
  assign init_step     = (loop_state == LOOP_IDLE) && init_valid && records_ready;
  assign decide_step   = loop_state == LOOP_STAGE2;

  // The lower sub-interval is the LPS one unless the conditional exchange
  // applies, and the upper one ends the decision without renormalization
  // while the interval stays at or above 0x8000.
  assign renormalize = s2_lower || !s2_interval_rest[15];
  assign lps_update  = s2_lower ^ s2_exchange;
  assign s2_decision = s2_mps ^ lps_update;

  always_comb begin
    if (init_step) begin
      interval_next = 16'h8000;
      shift         = 4'd15;
      shift_base    = 24'd0;
    end else if (s2_lower) begin
      interval_next = s2_qe_renorm;
      shift         = s2_qe_shift;
      shift_base    = code;
    end else if (s2_interval_rest[15]) begin
      interval_next = s2_interval_rest;
      shift         = 4'd0;
      shift_base    = {s2_code_upper, code[7:0]};
    end else if (s2_interval_rest[14]) begin
      interval_next = {s2_interval_rest[14:0], 1'b0};
      shift         = 4'd1;
      shift_base    = {s2_code_upper, code[7:0]};
    end else begin
      interval_next = {s2_interval_rest[13:0], 2'b00};
      shift         = 4'd2;
      shift_base    = {s2_code_upper, code[7:0]};
    end
  end

  // Up to two BYTEIN records enter during the shift. Record k is added when
  // the bit counter runs out, so it lands shifted by the shifts that remain.
  logic [3:0]  count_base;
  logic [3:0]  record0_bits;
  logic [3:0]  record1_bits;
  logic [4:0]  first_limit;
  logic        take0;
  logic        take1;
  logic [4:0]  place0;
  logic [4:0]  place1;
  logic [23:0] term0;
  logic [23:0] term1;
  logic [4:0]  count_sum;

  assign count_base   = init_step ? 4'd0 : count;
  assign record0_bits = record0_stuffed ? 4'd7 : 4'd8;
  assign record1_bits = record1_stuffed ? 4'd7 : 4'd8;
  assign first_limit  = 5'(count_base) + 5'(record0_bits);
  assign take0        = shift > count_base;
  assign take1        = 5'(shift) > first_limit;
  assign place0       = 5'(shift) - 5'(count_base) + 5'(record0_stuffed);
  assign place1       = 5'(shift) - first_limit + 5'(record1_stuffed);
  assign term0        = take0 ? (24'(record0_value) << place0) : 24'd0;
  assign term1        = take1 ? (24'(record1_value) << place1) : 24'd0;
  assign code_next    = (shift_base << shift) + term0 + term1;
  assign count_sum    = 5'(count_base) + (take0 ? 5'(record0_bits) : 5'd0) + (take1 ? 5'(record1_bits) : 5'd0);
  assign count_next   = 4'(count_sum - 5'(shift));
  assign record_pop   = (init_step || decide_step) ? (2'(take0) + 2'(take1)) : 2'd0;

  assign next_valid   = s2_decision ? candidate1_valid : candidate0_valid;
  assign next_context = s2_decision ? candidate1_context : candidate0_context;

  // ==========================================================================
  // Loop control
  // ==========================================================================

  assign first_ready = (loop_state == LOOP_IDLE) && !init_valid;
  assign idle        = loop_state == LOOP_IDLE;
  assign init_done   = init_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_state     <= LOOP_IDLE;
      decision_valid <= 1'b0;
      decision       <= 1'b0;
      decision_count <= 32'd0;
    end else begin
      decision_valid <= decide_step;
      case (loop_state)
        LOOP_IDLE: begin
          if (first_valid && first_ready) begin
            loop_state <= LOOP_STAGE1;
          end
        end
        LOOP_STAGE1: begin
          if (records_ready) begin
            loop_state <= LOOP_STAGE2;
          end
        end
        default: begin
          loop_state <= next_valid ? LOOP_STAGE1 : LOOP_IDLE;
        end
      endcase
      if (decide_step) begin
        decision       <= s2_decision;
        decision_count <= decision_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loop_state == LOOP_IDLE && first_valid && first_ready) begin
      active_context <= first_context;
    end else if (decide_step) begin
      active_context <= next_context;
    end
  end

  // Stage 1 results
  always_ff @(posedge clk) begin
    if (loop_state == LOOP_STAGE1) begin
      s2_context       <= active_context;
      s2_mps           <= s1_mps;
      s2_qe_renorm     <= s1_qe_renorm;
      s2_qe_shift      <= s1_qe_shift;
      s2_next_mps      <= s1_next_mps;
      s2_next_lps      <= s1_next_lps;
      s2_switch        <= s1_switch;
      s2_interval_rest <= s1_interval_rest;
      s2_lower         <= code_high < s1_qe;
      s2_exchange      <= s1_interval_rest < s1_qe;
      s2_code_upper    <= code_high - s1_qe;
    end
  end

  // Coding registers
  always_ff @(posedge clk) begin
    if (rst) begin
      interval <= 16'h8000;
      code     <= 24'd0;
      count    <= 4'd0;
    end else if (init_step || decide_step) begin
      interval <= interval_next;
      code     <= code_next;
      count    <= count_next;
    end
  end

  // Context states, written at the end of stage 2 so that the next stage 1
  // reads the updated entry directly
  always_ff @(posedge clk) begin
    if (rst || contexts_reset) begin
      for (int index = 0; index < CONTEXTS; index++) begin
        state_index[index] <= 6'd0;
        state_mps[index]   <= 1'b0;
      end
      state_index[0]  <= 6'd4;
      state_index[17] <= 6'd3;
      state_index[18] <= 6'd46;
    end else if (decide_step && renormalize) begin
      state_index[s2_context] <= lps_update ? s2_next_lps : s2_next_mps;
      state_mps[s2_context]   <= s2_mps ^ (lps_update & s2_switch);
    end
  end

endmodule
