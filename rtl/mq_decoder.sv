// ----------------------------------------------------------------------------
// mq_decoder.sv - MQ arithmetic decoder with two-stage decision loop
// ----------------------------------------------------------------------------

module mq_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Segment and context control
  input  logic        segment_start,
  input  logic [7:0]  segment_base,
  input  logic [10:0] segment_offset,
  input  logic [11:0] segment_length,
  input  logic        fetch_active,
  output logic        fetch_pending,
  input  logic        init_valid,
  output logic        init_done,
  input  logic        contexts_reset,

  // Decision chain from the bit-plane decoder
  input  logic        first_valid,
  input  logic [18:0] first_select,
  output logic        first_ready,
  input  logic        candidate0_valid,
  input  logic [18:0] candidate0_select,
  input  logic        candidate1_valid,
  input  logic [18:0] candidate1_select,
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

  // Interval, code bits 31..8 and bit counter
  logic [15:0] interval;
  logic [23:0] code;
  logic [3:0]  count;

  // Context states
  logic [CONTEXTS-1:0][5:0] state_index;
  logic [CONTEXTS-1:0]      state_mps;
  logic [CONTEXTS-1:0]      active_select;

  // Stage 1 to stage 2 registers
  logic [CONTEXTS-1:0] s2_select;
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
    .scan_en         (scan_en),
    .segment_start   (segment_start),
    .segment_base    (segment_base),
    .segment_offset  (segment_offset),
    .segment_length  (segment_length),
    .fetch_active    (fetch_active),
    .fetch_pending   (fetch_pending),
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
  // Stage 1 state read, table lookup and comparisons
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

  // AND-OR read of the context state. Contexts arrive one-hot from the
  // bit-plane decoder, so that no decoder sits in either stage.
  always_comb begin
    s1_index = 6'd0;
    s1_mps   = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      s1_index = s1_index | (state_index[index] & {6{active_select[index]}});
      s1_mps   = s1_mps | (state_mps[index] & active_select[index]);
    end
  end

  mq_state_table u_state_table (
    .index      (s1_index),
    .qe         (s1_qe),
    .qe_renorm  (s1_qe_renorm),
    .qe_shift   (s1_qe_shift),
    .next_mps   (s1_next_mps),
    .next_lps   (s1_next_lps),
    .switch_mps (s1_switch)
  );

  // Differences and comparisons use a parallel-prefix carry network. The
  // exchange test A - Qe < Qe is made as A < 2 Qe, so that it does not wait
  // for the difference.
  logic [15:0] interval_difference;
  logic        interval_no_borrow;
  logic [15:0] code_difference;
  logic        code_no_borrow;
  logic [16:0] exchange_difference;
  logic        exchange_no_borrow;

  assign code_high = code[23:8];

  prefix_adder #(
    .WIDTH (16)
  ) u_interval_difference (
    .left      (interval),
    .right     (~s1_qe),
    .carry_in  (1'b1),
    .sum       (interval_difference),
    .carry_out (interval_no_borrow)
  );

  prefix_adder #(
    .WIDTH (16)
  ) u_code_difference (
    .left      (code_high),
    .right     (~s1_qe),
    .carry_in  (1'b1),
    .sum       (code_difference),
    .carry_out (code_no_borrow)
  );

  prefix_adder #(
    .WIDTH (17)
  ) u_exchange_difference (
    .left      ({1'b0, interval}),
    .right     (~{s1_qe, 1'b0}),
    .carry_in  (1'b1),
    .sum       (exchange_difference),
    .carry_out (exchange_no_borrow)
  );

  assign s1_interval_rest = interval_difference;

  // ==========================================================================
  // Stage 2 decision, update and renormalization
  // ==========================================================================

  logic        records_ready;
  logic        init_step;
  logic        decide_step;
  logic        renormalize;
  logic        lps_update;
  logic        s2_decision;
  logic [15:0] interval_next;
  logic [23:0] code_next;
  logic [3:0]  count_next;
  logic        next_valid;
  logic [CONTEXTS-1:0] next_select;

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
    end else if (s2_lower) begin
      interval_next = s2_qe_renorm;
    end else if (s2_interval_rest[15]) begin
      interval_next = s2_interval_rest;
    end else if (s2_interval_rest[14]) begin
      interval_next = {s2_interval_rest[14:0], 1'b0};
    end else begin
      interval_next = {s2_interval_rest[13:0], 2'b00};
    end
  end

  // Up to two BYTEIN records enter during the shift. Record k is added when
  // the bit counter runs out, so it lands shifted by the shifts that remain.
  // The lower and upper sub-interval results are formed side by side from
  // registered values and selected last.
  typedef struct packed {
    logic [23:0] sum_bits;
    logic [23:0] carry_bits;
    logic [3:0]  count;
    logic [1:0]  pop;
  } step_t;

  // The shifted code and the two record terms are reduced to a sum and a
  // carry word here, and a parallel-prefix adder below adds them.
  function automatic step_t renorm_step(input logic [23:0] base, input logic [3:0] shift_count,
                                        input logic [3:0] bits_left,
                                        input logic [7:0] value0, input logic stuffed0,
                                        input logic [7:0] value1, input logic stuffed1);
    step_t       result;
    logic [3:0]  bits0;
    logic [3:0]  bits1;
    logic [4:0]  limit;
    logic        take0;
    logic        take1;
    logic [23:0] shifted;
    logic [23:0] term0;
    logic [23:0] term1;
    logic [4:0]  count_sum;
    bits0      = stuffed0 ? 4'd7 : 4'd8;
    bits1      = stuffed1 ? 4'd7 : 4'd8;
    limit      = 5'(bits_left) + 5'(bits0);
    take0      = shift_count > bits_left;
    take1      = 5'(shift_count) > limit;
    shifted    = base << shift_count;
    term0      = take0 ? (24'(value0) << (5'(shift_count) - 5'(bits_left) + 5'(stuffed0))) : 24'd0;
    term1      = take1 ? (24'(value1) << (5'(shift_count) - limit + 5'(stuffed1))) : 24'd0;
    count_sum  = 5'(bits_left) + (take0 ? 5'(bits0) : 5'd0) + (take1 ? 5'(bits1) : 5'd0);
    result.sum_bits   = shifted ^ term0 ^ term1;
    result.carry_bits = ((shifted & term0) | (shifted & term1) | (term0 & term1)) << 1;
    result.count      = 4'(count_sum - 5'(shift_count));
    result.pop        = 2'(take0) + 2'(take1);
    return result;
  endfunction

  step_t       lower_step;
  step_t       upper_step;
  step_t       init_result;
  logic [3:0]  upper_shift;
  logic [23:0] lower_code;
  logic [23:0] upper_code;
  logic [23:0] init_code;
  logic        lower_carry_unused;
  logic        upper_carry_unused;
  logic        init_carry_unused;
  logic [3:0]  chosen_count;
  logic [1:0]  chosen_pop;

  assign upper_shift = s2_interval_rest[15] ? 4'd0 : (s2_interval_rest[14] ? 4'd1 : 4'd2);
  assign lower_step  = renorm_step(code, s2_qe_shift, count, record0_value, record0_stuffed,
                                   record1_value, record1_stuffed);
  assign upper_step  = renorm_step({s2_code_upper, code[7:0]}, upper_shift, count, record0_value,
                                   record0_stuffed, record1_value, record1_stuffed);
  assign init_result = renorm_step(24'd0, 4'd15, 4'd0, record0_value, record0_stuffed, record1_value,
                                   record1_stuffed);

  prefix_adder #(
    .WIDTH (24)
  ) u_lower_code (
    .left      (lower_step.sum_bits),
    .right     (lower_step.carry_bits),
    .carry_in  (1'b0),
    .sum       (lower_code),
    .carry_out (lower_carry_unused)
  );

  prefix_adder #(
    .WIDTH (24)
  ) u_upper_code (
    .left      (upper_step.sum_bits),
    .right     (upper_step.carry_bits),
    .carry_in  (1'b0),
    .sum       (upper_code),
    .carry_out (upper_carry_unused)
  );

  prefix_adder #(
    .WIDTH (24)
  ) u_init_code (
    .left      (init_result.sum_bits),
    .right     (init_result.carry_bits),
    .carry_in  (1'b0),
    .sum       (init_code),
    .carry_out (init_carry_unused)
  );

  // The three results are merged by AND-OR rather than by a multiplexer.
  // Synthesis would otherwise share one shifter between them and put the
  // late init select in front of it.
  logic use_init;
  logic use_lower;
  logic use_upper;

  assign use_init  = init_step;
  assign use_lower = !init_step && s2_lower;
  assign use_upper = !init_step && !s2_lower;

  assign code_next    = (init_code & {24{use_init}}) | (lower_code & {24{use_lower}})
                      | (upper_code & {24{use_upper}});
  assign chosen_count = (init_result.count & {4{use_init}}) | (lower_step.count & {4{use_lower}})
                      | (upper_step.count & {4{use_upper}});
  assign chosen_pop   = (init_result.pop & {2{use_init}}) | (lower_step.pop & {2{use_lower}})
                      | (upper_step.pop & {2{use_upper}});

  assign count_next = chosen_count;
  assign record_pop = (init_step || decide_step) ? chosen_pop : 2'd0;

  assign next_valid   = s2_decision ? candidate1_valid : candidate0_valid;
  assign next_select  = s2_decision ? candidate1_select : candidate0_select;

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
      active_select <= first_select;
    end else if (decide_step) begin
      active_select <= next_select;
    end
  end

  // Stage 1 results
  always_ff @(posedge clk) begin
    if (loop_state == LOOP_STAGE1) begin
      s2_select        <= active_select;
      s2_mps           <= s1_mps;
      s2_qe_renorm     <= s1_qe_renorm;
      s2_qe_shift      <= s1_qe_shift;
      s2_next_mps      <= s1_next_mps;
      s2_next_lps      <= s1_next_lps;
      s2_switch        <= s1_switch;
      s2_interval_rest <= s1_interval_rest;
      s2_lower         <= !code_no_borrow;
      s2_exchange      <= !exchange_no_borrow;
      s2_code_upper    <= code_difference;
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
      for (int index = 0; index < CONTEXTS; index++) begin
        if (s2_select[index]) begin
          state_index[index] <= lps_update ? s2_next_lps : s2_next_mps;
          state_mps[index]   <= s2_mps ^ (lps_update & s2_switch);
        end
      end
    end
  end

endmodule
