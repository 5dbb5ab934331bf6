// ----------------------------------------------------------------------------
// bitplane_decoder.sv - Part 1 tier-1 pass decoder of one code-block
// ----------------------------------------------------------------------------

module bitplane_decoder #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Block start and result
  input  logic        start,
  input  logic        start_slot,
  input  logic        start_two,
  output logic        busy,
  output logic [63:0] header,
  output logic [1:0]  last_type,
  output logic [3:0]  last_plane,
  output logic        segmark_error,
  output logic        slot,

  // Pass table read port
  output logic        pt_rd_req,
  output logic [6:0]  pt_rd_addr,
  input  logic        pt_rd_gnt,
  input  logic        pt_rd_rvalid,
  input  logic [63:0] pt_rd_rdata,

  // MQ decoder control
  output logic        segment_start,
  output logic [7:0]  segment_base,
  output logic [10:0] segment_offset,
  output logic [11:0] segment_length,
  output logic        init_valid,
  input  logic        init_done,
  output logic        contexts_reset,
  output logic        first_valid,
  output logic [18:0] first_select,
  input  logic        first_ready,
  output logic        candidate0_valid,
  output logic [18:0] candidate0_select,
  output logic        candidate1_valid,
  output logic [18:0] candidate1_select,
  input  logic        decision_valid,
  input  logic        decision,
  input  logic        mq_idle,

  // Coefficient buffer lane port
  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic        coef_gnt,
  input  logic        coef_rvalid,
  input  logic [63:0] coef_rdata,

  // Encoder overlap
  input  logic        overlap_active,
  input  logic [7:0]  enc_pointer,

  // Encoder map view
  input  logic [2:0]  map_stripe,
  output logic [31:0] map_row
);

  localparam logic [1:0] PASS_CLEANUP = 2'd0;
  localparam logic [1:0] PASS_SIGPROP = 2'd1;
  localparam logic [1:0] PASS_MAGREF  = 2'd2;

  localparam logic [1:0] KIND_JOB        = 2'd1;
  localparam logic [1:0] KIND_STRIPE_END = 2'd2;
  localparam logic [1:0] KIND_PASS_END   = 2'd3;

  localparam logic [2:0] STEP_ZC   = 3'd0;
  localparam logic [2:0] STEP_SC   = 3'd1;
  localparam logic [2:0] STEP_MR   = 3'd2;
  localparam logic [2:0] STEP_RL   = 3'd3;
  localparam logic [2:0] STEP_UNI1 = 3'd4;
  localparam logic [2:0] STEP_UNI2 = 3'd5;
  localparam logic [2:0] STEP_SEG  = 3'd6;
  localparam logic [2:0] STEP_DONE = 3'd7;

  localparam logic [1:0] AT_CURRENT = 2'd0;
  localparam logic [1:0] AT_NEXT    = 2'd1;
  localparam logic [1:0] AT_INJECT  = 2'd2;

  // Contexts are passed one-hot
  localparam int          CONTEXTS        = 19;
  localparam logic [18:0] CONTEXT_RUN     = 19'(1) << 17;
  localparam logic [18:0] CONTEXT_UNIFORM = 19'(1) << 18;

  function automatic logic [CONTEXTS-1:0] context_bit(input logic [4:0] number);
    return CONTEXTS'(1) << number;
  endfunction

  // Planned decision with its kind, column, row, context and sign XOR bit
  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [1:0]  at;
    logic [1:0]  row;
    logic [18:0] label;
    logic        flip;
  } plan_t;

  localparam plan_t PLAN_NONE = '{valid: 1'b0, kind: STEP_DONE, at: AT_CURRENT, row: 2'd0, label: 19'd0, flip: 1'b0};

  typedef enum logic [2:0] {
    BLOCK_IDLE,
    BLOCK_HEADER,
    BLOCK_LENGTHS,
    BLOCK_PASS,
    BLOCK_RUN,
    BLOCK_PASS_END,
    BLOCK_FINISH
  } block_state_t;

  block_state_t block_state;

  // ==========================================================================
  // Block header fields
  // ==========================================================================

  logic        two_slots;
  logic [1:0]  orientation;
  logic [4:0]  width_m1;
  logic [4:0]  height_m1;
  logic        style_reset;
  logic        style_termall;
  logic        style_vcausal;
  logic        style_segmark;
  logic [5:0]  pass_count;
  logic [11:0] total_bytes;
  logic [4:0]  coded_planes;
  logic [2:0]  last_stripe;
  logic [1:0]  last_rows_m1;

  assign orientation   = header[22:21];
  assign width_m1      = header[27:23];
  assign height_m1     = header[32:28];
  assign style_reset   = header[34];
  assign style_termall = header[35];
  assign style_vcausal = header[36];
  assign style_segmark = header[38];
  assign pass_count    = header[49:44];
  assign total_bytes   = header[61:50];
  assign coded_planes  = header[20:16] - header[43:39];
  assign last_stripe   = height_m1[4:2];
  assign last_rows_m1  = height_m1[1:0];

  // Last pass type and bit-plane for the result
  logic [5:0] last_index;
  logic [5:0] last_group;

  assign last_index = pass_count - 6'd1;
  assign last_group = 6'((7'(last_index) + 7'd2) / 7'd3);
  assign last_type  = 2'(last_index % 6'd3);
  assign last_plane = 4'(coded_planes - 5'd1 - 5'(last_group));

  // ==========================================================================
  // Pass state
  // ==========================================================================

  logic [5:0]  pass_index;
  logic [1:0]  pass_type;
  logic [3:0]  plane;
  logic        first_pass;
  logic [63:0] length_word;
  logic [10:0] next_offset;
  logic [11:0] pass_length;
  logic        init_pending;
  logic        header_issued;
  logic        pass_setup;
  logic [2:0]  decoder_stripe;
  logic        search_skip;
  logic        search_stripe_end;
  logic        search_pass_end;

  // Line buffers with row 3 of the stripe above (fixed at the stripe change) and
  // row 0 of the stripe below
  logic [31:0] above_sig;
  logic [31:0] above_sign;
  logic [31:0] below_sig;
  logic [31:0] below_sign;
  logic [31:0] final_sig;
  logic [31:0] final_sign;
  logic [31:0] final_base_sig;
  logic [31:0] final_base_sign;
  logic [31:0] retire_mask;
  logic        retire_row3_sig;
  logic [31:0] below_next_sig;
  logic [31:0] below_next_sign;
  logic [31:0] stripe_full;

  assign first_pass  = pass_index == 6'd0;
  assign pass_length = length_word[16*pass_index[1:0] +: 12];

  // ==========================================================================
  // Stripe maps and column scheduler
  // ==========================================================================

  logic        map_write;
  logic        map_write_any;
  logic        map_write_full;
  logic        map_write_top_sig;
  logic        map_write_top_sign;
  logic        map_write_swept;
  logic [31:0] swept_row;
  logic [31:0] bottom_sign_row;
  logic [4:0]  map_write_column;
  logic [2:0]  walk_stripe;
  logic [31:0] any_row;
  logic [31:0] full_row;
  logic [31:0] top_sig_row;
  logic [31:0] top_sign_row;
  logic [2:0]  any_stripe;
  logic [2:0]  top_stripe;

  // The encoder reads the map only while the block result is held
  assign any_stripe  = busy ? walk_stripe : map_stripe;
  assign map_row     = any_row;

  stripe_maps u_stripe_maps (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write_valid    (map_write),
    .write_column   (map_write_column),
    .write_any      (map_write_any),
    .write_full     (map_write_full),
    .write_top_sig  (map_write_top_sig),
    .write_top_sign (map_write_top_sign),
    .write_swept    (map_write_swept),
    .write_bottom   (final_sign),
    .flush          (search_stripe_end || search_pass_end),
    .flush_swept    ((search_stripe_end || search_pass_end) && pass_type == PASS_SIGPROP),
    .flush_stripe   (decoder_stripe),
    .clear          (start),
    .any_stripe     (any_stripe),
    .any_row        (any_row),
    .full_stripe    (walk_stripe),
    .full_row       (full_row),
    .swept_row      (swept_row),
    .bottom_stripe  (decoder_stripe),
    .bottom_row     (bottom_sign_row),
    .top_stripe     (top_stripe),
    .top_sig_row    (top_sig_row),
    .top_sign_row   (top_sign_row)
  );

  logic        walker_idle;
  logic        walker_start;
  logic [7:0]  row_writable;
  logic [31:0] candidates;
  logic [1:0]  head_kind;
  logic        head_ready;
  logic [4:0]  head_column;
  logic [63:0] head_data;
  logic [3:0]  head_sig;
  logic [3:0]  head_left_sig;
  logic [3:0]  head_left_sign;
  logic [3:0]  head_right_sig;
  logic [3:0]  head_right_sign;
  logic [1:0]  second_kind;
  logic        second_ready;
  logic [4:0]  second_column;
  logic [63:0] second_data;
  logic [3:0]  second_sig;
  logic [3:0]  second_left_sig;
  logic [3:0]  second_left_sign;
  logic [3:0]  second_right_sig;
  logic [3:0]  second_right_sign;
  logic        queue_pop;
  logic        queue_drop;
  logic        head_clear;
  logic [4:0]  drop_column;
  logic        drop_sig3;
  logic        drop_sign3;
  logic        walk_read_req;
  logic [7:0]  walk_read_addr;
  logic        walk_read_gnt;

  // The encoder inputs are registered. A pointer one cycle old is behind the
  // true one, so the rule holds with it.
  logic       overlap_seen;
  logic [2:0] pointer_stripe;

  always_ff @(posedge clk) begin
    if (rst) begin
      overlap_seen   <= 1'b0;
      pointer_stripe <= 3'd0;
    end else begin
      overlap_seen   <= overlap_active;
      pointer_stripe <= enc_pointer[7:5];
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      row_writable[row] = !overlap_seen || (pointer_stripe > 3'(row));
    end
  end

  column_scheduler u_column_scheduler (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pass_start        (walker_start),
    .pass_type         (pass_type),
    .first_pass        (first_pass),
    .plane             (plane),
    .width_m1          (width_m1),
    .last_stripe       (last_stripe),
    .last_rows_m1      (last_rows_m1),
    .idle              (walker_idle),
    .decoder_stripe    (decoder_stripe),
    .stripe_change     (search_stripe_end),
    .above_sig         (above_sig),
    .below_sig         (below_sig),
    .next_above_base   (final_base_sig),
    .next_above_mask   (retire_mask),
    .next_above_bit    (retire_row3_sig),
    .next_below_sig    (below_next_sig),
    .row_writable      (row_writable),
    .candidates        (candidates),
    .walk_stripe       (walk_stripe),
    .walk_map          (any_row),
    .walk_full         (full_row),
    .walk_swept        (swept_row),
    .stripe_full       (stripe_full),
    .head_kind         (head_kind),
    .head_ready        (head_ready),
    .head_column       (head_column),
    .head_data         (head_data),
    .head_sig          (head_sig),
    .head_left_sig     (head_left_sig),
    .head_left_sign    (head_left_sign),
    .head_right_sig    (head_right_sig),
    .head_right_sign   (head_right_sign),
    .second_kind       (second_kind),
    .second_ready      (second_ready),
    .second_column     (second_column),
    .second_data       (second_data),
    .second_sig        (second_sig),
    .second_left_sig   (second_left_sig),
    .second_left_sign  (second_left_sign),
    .second_right_sig  (second_right_sig),
    .second_right_sign (second_right_sign),
    .pop               (queue_pop),
    .drop              (queue_drop),
    .head_clear        (head_clear),
    .drop_column       (drop_column),
    .drop_sig3         (drop_sig3),
    .drop_sign3        (drop_sign3),
    .read_req          (walk_read_req),
    .read_addr         (walk_read_addr),
    .read_gnt          (walk_read_gnt),
    .read_rvalid       (coef_rvalid),
    .read_rdata        (coef_rdata)
  );

  // ==========================================================================
  // Current column (J0) and its neighbours
  // ==========================================================================

  logic        column_valid;
  logic [4:0]  column;
  logic [63:0] column_data;
  logic [3:0]  column_sig;
  logic [3:0]  column_left_sig;
  logic [3:0]  column_left_sign;
  logic [3:0]  column_right_sig;
  logic [3:0]  column_right_sign;
  logic        column_dirty;

  // Row 3 of the current stripe as its columns retire
  logic [31:0] current_sig;
  logic [31:0] current_sign;
  logic [31:0] current_valid;

  // Decision chain
  logic        chain;
  logic        stripe_cross;
  logic [3:0]  cross_row_valid;
  logic        issued_compute;
  plan_t       issued_plan;
  plan_t       plan0;
  plan_t       plan1;
  plan_t       active;
  logic        upper_uniform;
  logic [2:0]  segmark_bits;
  logic        segmark_started;

  logic [3:0]  row_valid;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_valid[row]       = (decoder_stripe != last_stripe) || (2'(row) <= last_rows_m1);
      cross_row_valid[row] = (decoder_stripe + 3'd1 != last_stripe) || (2'(row) <= last_rows_m1);
    end
  end

  // ==========================================================================
  // Decision effects on the current column
  // ==========================================================================

  logic        apply;
  logic [1:0]  effect_row;
  logic        effect_magnitude;
  logic        effect_visit;
  logic        effect_sign;
  logic [63:0] effect_data;
  logic [3:0]  effect_sig;
  logic        effect_dirty;

  assign apply      = decision_valid;
  assign effect_row = (active.kind == STEP_UNI2) ? {upper_uniform, decision} : active.row;

  always_comb begin
    effect_magnitude = 1'b0;
    effect_visit     = 1'b0;
    effect_sign      = 1'b0;
    if (apply) begin
      case (active.kind)
        STEP_ZC: begin
          effect_magnitude = decision;
          effect_visit     = pass_type == PASS_SIGPROP;
        end
        STEP_SC:   effect_sign      = 1'b1;
        STEP_MR:   effect_magnitude = decision;
        STEP_UNI2: effect_magnitude = 1'b1;
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    effect_data = column_data;
    effect_sig  = column_sig;
    for (int row = 0; row < 4; row++) begin
      if (effect_row == 2'(row)) begin
        if (effect_magnitude) begin
          effect_data[16*row + 3 + int'(plane)] = 1'b1;
          effect_sig[row]                       = 1'b1;
        end
        if (effect_visit) begin
          effect_data[16*row] = 1'b1;
        end
        if (effect_sign) begin
          effect_data[16*row + 15] = decision ^ active.flip;
        end
      end
    end
  end

  assign effect_dirty = column_dirty || effect_magnitude || effect_visit || effect_sign;

  // ==========================================================================
  // Column selection for planning
  // ==========================================================================

  logic        compute;
  logic        search;
  plan_t       selected;
  logic        shift_next;
  logic        shift_inject;
  logic        write_space;
  logic        retire;
  logic        stop;
  logic [1:0]  write_count;

  // A decision without a planned successor stops the chain, and the first
  // search attempt for the next decision starts in that same cycle.
  assign selected = issued_compute ? issued_plan : (decision ? plan1 : plan0);
  assign compute  = (decision_valid && selected.valid) || issued_compute;
  assign stop     = decision_valid && !selected.valid && !issued_compute;
  assign search   = (block_state == BLOCK_RUN) && (!chain || stop) && !issued_compute && !init_pending;

  assign shift_next   = compute && selected.at == AT_NEXT;
  assign shift_inject = compute && selected.at == AT_INJECT;

  // Planned column J0'
  logic        plan_valid;
  logic [4:0]  plan_column;
  logic [63:0] plan_data;
  logic [3:0]  plan_sig;
  logic [3:0]  plan_left_sig;
  logic [3:0]  plan_left_sign;
  logic [3:0]  plan_right_sig;
  logic [3:0]  plan_right_sign;
  logic [3:0]  plan_sign;
  logic [3:0]  plan_visited;
  logic        head_adjacent;
  logic        adjacent_head;
  logic        adjacent_second;

  assign adjacent_head   = column_valid && head_column == column + 5'd1;
  assign adjacent_second = second_column == head_column + 5'd1;
  assign head_adjacent   = adjacent_head;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      plan_sign[row]    = plan_data[16*row + 15];
      plan_visited[row] = plan_data[16*row];
    end
  end

  logic [3:0] effect_sign_bits;
  logic [3:0] effect_visited;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      effect_sign_bits[row] = effect_data[16*row + 15];
      effect_visited[row]   = effect_data[16*row];
    end
  end

  always_comb begin
    if (shift_next) begin
      plan_valid      = 1'b1;
      plan_column     = head_column;
      plan_data       = head_data;
      plan_sig        = head_sig;
      plan_left_sig   = head_adjacent ? effect_sig : head_left_sig;
      plan_left_sign  = head_adjacent ? effect_sign_bits : head_left_sign;
      plan_right_sig  = head_right_sig;
      plan_right_sign = head_right_sign;
    end else if (shift_inject) begin
      plan_valid      = 1'b1;
      plan_column     = column + 5'd1;
      plan_data       = 64'd0;
      plan_sig        = 4'd0;
      plan_left_sig   = effect_sig;
      plan_left_sign  = effect_sign_bits;
      plan_right_sig  = 4'd0;
      plan_right_sign = 4'd0;
    end else begin
      plan_valid      = column_valid;
      plan_column     = column;
      plan_data       = effect_data;
      plan_sig        = effect_sig;
      plan_left_sig   = column_left_sig;
      plan_left_sign  = column_left_sign;
      plan_right_sig  = column_right_sig;
      plan_right_sign = column_right_sign;
    end
  end

  // Next column J1'', the queue entry behind J0' or a column that J0' has
  // just made a SigProp candidate
  logic [1:0]  next_kind;
  logic        next_ready;
  logic [63:0] next_data;
  logic [3:0]  next_sig;
  logic [3:0]  next_left_sig_queued;
  logic [3:0]  next_left_sign_queued;
  logic [3:0]  next_right_sig;
  logic [3:0]  next_right_sign;
  logic        inject;
  logic        right_full;
  logic [3:0]  next_left_sig;
  logic [3:0]  next_left_sign;
  logic        next_adjacent;
  logic [3:0]  next_visited;

  // Candidate bit of the column after J0', looked up for the three possible
  // J0' columns from registered values and then selected
  logic candidate_after_column;
  logic candidate_after_head;
  logic candidate_after_next;
  logic plan_candidate_after;
  logic plan_at_edge;

  assign candidate_after_column = (column != 5'd31) && candidates[column + 5'd1];
  assign candidate_after_head   = (head_column != 5'd31) && candidates[head_column + 5'd1];
  assign candidate_after_next   = (column < 5'd30) && candidates[column + 5'd2];
  assign plan_candidate_after   = shift_next ? candidate_after_head
                                : (shift_inject ? candidate_after_next : candidate_after_column);
  assign plan_at_edge           = shift_next ? (head_column == width_m1)
                                : (shift_inject ? (column + 5'd1 == width_m1) : (column == width_m1));

  assign right_full = &(plan_right_sig | ~row_valid);
  assign inject     = (pass_type == PASS_SIGPROP) && plan_valid && !plan_at_edge && !plan_candidate_after
                   && (|plan_sig) && !right_full;

  always_comb begin
    if (inject) begin
      next_kind  = KIND_JOB;
      next_ready = 1'b1;
    end else if (shift_next) begin
      next_kind  = second_kind;
      next_ready = second_ready;
    end else begin
      next_kind  = head_kind;
      next_ready = head_ready;
    end
  end

  // A search that passes a stripe end plans the first column of the next
  // stripe in the same cycle, so its data comes from the entry behind the
  // marker.
  always_comb begin
    if (inject) begin
      next_data             = 64'd0;
      next_sig              = 4'd0;
      next_left_sig_queued  = 4'd0;
      next_left_sign_queued = 4'd0;
      next_right_sig        = 4'd0;
      next_right_sign       = 4'd0;
    end else if (shift_next || stripe_cross) begin
      next_data             = second_data;
      next_sig              = second_sig;
      next_left_sig_queued  = second_left_sig;
      next_left_sign_queued = second_left_sign;
      next_right_sig        = second_right_sig;
      next_right_sign       = second_right_sign;
    end else begin
      next_data             = head_data;
      next_sig              = head_sig;
      next_left_sig_queued  = head_left_sig;
      next_left_sign_queued = head_left_sign;
      next_right_sig        = head_right_sig;
      next_right_sign       = head_right_sign;
    end
  end

  // Adjacency of J1'' to J0', decided from registered columns
  assign next_adjacent   = inject
                        || (!stripe_cross && (shift_next ? adjacent_second : (shift_inject ? 1'b0 : adjacent_head)));
  assign next_left_sig  = next_adjacent ? plan_sig : next_left_sig_queued;
  assign next_left_sign = next_adjacent ? plan_sign : next_left_sign_queued;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      next_visited[row] = next_data[16*row];
    end
  end

  // ==========================================================================
  // Neighbour rows of the stripes above and below
  // ==========================================================================

  function automatic logic [2:0] row_taps(input logic [31:0] row, input logic [4:0] index);
    logic [33:0] padded;
    padded = {1'b0, row, 1'b0};
    return padded[6'(index) +: 3];
  endfunction

  // Taps are formed for the registered head and second columns and kept with
  // J0, so that no tap multiplexer follows the column choice. The column after
  // an injection has no significant sample above or below.
  typedef struct packed {
    logic [2:0] above_sig;
    logic       above_sign;
    logic [2:0] below_sig;
    logic       below_sign;
  } taps_t;

  taps_t head_taps;
  taps_t second_taps;
  taps_t column_taps;
  taps_t plan_taps;
  taps_t next_taps;
  taps_t cross_taps;

  assign head_taps   = '{above_sig: row_taps(above_sig, head_column), above_sign: above_sign[head_column],
                         below_sig: row_taps(below_sig, head_column), below_sign: below_sign[head_column]};
  assign second_taps = '{above_sig: row_taps(above_sig, second_column), above_sign: above_sign[second_column],
                         below_sig: row_taps(below_sig, second_column), below_sign: below_sign[second_column]};
  assign plan_taps   = shift_next ? head_taps : (shift_inject ? taps_t'(0) : column_taps);
  // Across a stripe end the rows above and below are those the line buffers
  // take at that end.
  assign cross_taps  = '{above_sig: row_taps(final_sig, second_column), above_sign: final_sign[second_column],
                         below_sig: row_taps(below_next_sig, second_column),
                         below_sign: below_next_sign[second_column]};
  assign next_taps   = inject ? taps_t'(0)
                     : (stripe_cross ? cross_taps : (shift_next ? second_taps : head_taps));

  // A sample was refined before unless the only magnitude bit above the
  // current plane is the one just above it.
  logic [11:0] above_plane;
  logic [11:0] next_plane;
  logic [11:0] above_next_plane;

  // bits above the current plane, the bit just above it, and those above that
  assign above_plane      = 12'hFFE << plane;
  assign next_plane       = 12'h002 << plane;
  assign above_next_plane = 12'hFFC << plane;

  function automatic logic [1:0] refine_state(input logic [11:0] magnitude, input logic [11:0] above,
                                              input logic [11:0] just_above, input logic [11:0] higher);
    return {(|(magnitude & just_above)) && !(|(magnitude & higher)), |(magnitude & above)};
  endfunction

  logic [3:0] plan_refinable;
  logic [3:0] plan_first_refine;
  logic [3:0] next_refinable;
  logic [3:0] next_first_refine;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      {plan_first_refine[row], plan_refinable[row]} = refine_state(plan_data[16*row+3 +: 12], above_plane,
                                                                   next_plane, above_next_plane);
      {next_first_refine[row], next_refinable[row]} = refine_state(next_data[16*row+3 +: 12], above_plane,
                                                                   next_plane, above_next_plane);
    end
  end

  // ==========================================================================
  // Planner stage 1
  // ==========================================================================

  logic [3:0] later_rows;
  logic       next_job;
  logic       next_empty;
  logic       segmark_due;

  // rows after the planning row (none in search)
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      later_rows[row] = compute && (2'(row) > selected.row);
    end
  end

  // Only MagRef and cleanup columns can turn out empty, and for them the coded
  // rows follow from the head entry's data alone. The queue view normally
  // passes over such columns, this catches two in a row.
  logic [3:0] head_rows;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      if (pass_type == PASS_MAGREF) begin
        head_rows[row] = row_valid[row] && (|(head_data[16*row+3 +: 12] & above_plane));
      end else begin
        head_rows[row] = row_valid[row] && !head_sig[row] && !head_data[16*row];
      end
    end
  end

  assign next_job    = (next_kind == KIND_JOB) && next_ready;
  assign next_empty  = (head_kind == KIND_JOB) && head_ready && (pass_type != PASS_SIGPROP) && !(|head_rows);
  assign segmark_due = (pass_type == PASS_CLEANUP) && style_segmark && !segmark_started;

  // Moving to the next column retires the current one, so it waits for room
  // in the write queue.
  assign write_space = 2'(write_count) + 2'(shift_next || shift_inject) <= 2'd1;

  // Contexts and plans are formed in the next cycle, while the MQ decoder
  // forms the pending decision, which selects between the plans only at the
  // end of its second stage.
  typedef struct packed {
    logic       compute;
    logic       attempt;
    logic [2:0] kind;
    logic [1:0] row;
    logic       upper;
    logic [3:0] later;
    logic [3:0] sig;
    logic [3:0] sign;
    logic [3:0] visited;
    logic [3:0] left_sig;
    logic [3:0] left_sign;
    logic [3:0] right_sig;
    logic [3:0] right_sign;
    taps_t      taps;
    logic [3:0] refinable;
    logic [3:0] first_refine;
    logic       next_usable;
    logic       next_inject;
    logic [3:0] next_sig;
    logic [3:0] next_visited;
    logic [3:0] next_left_sig;
    logic [3:0] next_left_sign;
    logic [3:0] next_right_sig;
    logic [3:0] next_right_sign;
    taps_t      next_taps;
    logic [3:0] next_refinable;
    logic [3:0] next_first_refine;
    logic       segment_mark;
    logic [1:0] pass_type;
    logic [3:0] row_valid;
  } staged_t;

  staged_t staged;
  logic    search_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged.compute <= 1'b0;
      staged.attempt <= 1'b0;
    end else begin
      staged.compute <= compute;
      staged.attempt <= search && !search_issue && (!queue_pop || stripe_cross);
    end
  end

  always_ff @(posedge clk) begin
    staged.kind              <= selected.kind;
    staged.row               <= selected.row;
    staged.upper             <= decision;
    staged.later             <= later_rows;
    staged.sig               <= plan_sig;
    staged.sign              <= plan_sign;
    staged.visited           <= plan_visited;
    staged.left_sig          <= plan_left_sig;
    staged.left_sign         <= plan_left_sign;
    staged.right_sig         <= plan_right_sig;
    staged.right_sign        <= plan_right_sign;
    staged.taps              <= plan_taps;
    staged.refinable         <= plan_refinable;
    staged.first_refine      <= plan_first_refine;
    staged.next_usable       <= (next_job || stripe_cross) && write_space;
    staged.next_inject       <= inject;
    staged.next_sig          <= next_sig;
    staged.next_visited      <= next_visited;
    staged.next_left_sig     <= next_left_sig;
    staged.next_left_sign    <= next_left_sign;
    staged.next_right_sig    <= next_right_sig;
    staged.next_right_sign   <= next_right_sign;
    staged.next_taps         <= next_taps;
    staged.next_refinable    <= next_refinable;
    staged.next_first_refine <= next_first_refine;
    staged.segment_mark      <= next_kind == KIND_PASS_END && next_ready && segmark_due;
    staged.pass_type         <= pass_type;
    staged.row_valid         <= stripe_cross ? cross_row_valid : row_valid;
  end

  // ==========================================================================
  // Planner stage 2 contexts
  // ==========================================================================

  logic [3:0][3:0] plan_zero;
  logic [3:0][2:0] plan_sign_context;
  logic [3:0]      plan_flip;
  logic [3:0]      plan_any;
  logic [3:0][3:0] next_zero;
  logic [3:0][2:0] next_sign_context;
  logic [3:0]      next_flip;
  logic [3:0]      next_any;

  context_logic u_plan_context (
    .orientation   (orientation),
    .own_sig       (staged.sig),
    .own_sign      (staged.sign),
    .left_sig      (staged.left_sig),
    .left_sign     (staged.left_sign),
    .right_sig     (staged.right_sig),
    .right_sign    (staged.right_sign),
    .above_sig     (staged.taps.above_sig),
    .above_sign    (staged.taps.above_sign),
    .below_sig     (staged.taps.below_sig),
    .below_sign    (staged.taps.below_sign),
    .zero_context  (plan_zero),
    .sign_context  (plan_sign_context),
    .sign_flip     (plan_flip),
    .neighbour_any (plan_any)
  );

  context_logic u_next_context (
    .orientation   (orientation),
    .own_sig       (staged.next_sig),
    .own_sign      (4'd0),
    .left_sig      (staged.next_left_sig),
    .left_sign     (staged.next_left_sign),
    .right_sig     (staged.next_right_sig),
    .right_sign    (staged.next_right_sign),
    .above_sig     (staged.next_taps.above_sig),
    .above_sign    (1'b0),
    .below_sig     (staged.next_taps.below_sig),
    .below_sign    (1'b0),
    .zero_context  (next_zero),
    .sign_context  (next_sign_context),
    .sign_flip     (next_flip),
    .neighbour_any (next_any)
  );

  logic [3:0]      plan_coded;
  logic [3:0]      next_coded;
  logic            next_run;
  logic [3:0][18:0] plan_refine_context;
  logic [3:0][18:0] next_refine_context;
  logic [3:0][18:0] plan_zero_context;
  logic [3:0][18:0] next_zero_context;
  logic [3:0][18:0] plan_sign_select;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      plan_refine_context[row] = context_bit(staged.first_refine[row] ? (5'd14 + 5'(plan_any[row])) : 5'd16);
      next_refine_context[row] = context_bit(staged.next_first_refine[row] ? (5'd14 + 5'(next_any[row])) : 5'd16);
      plan_zero_context[row]   = context_bit(5'(plan_zero[row]));
      next_zero_context[row]   = context_bit(5'(next_zero[row]));
      plan_sign_select[row]    = context_bit(5'd9 + 5'(plan_sign_context[row]));
      case (staged.pass_type)
        PASS_SIGPROP: begin
          plan_coded[row] = staged.row_valid[row] && !staged.sig[row] && plan_any[row];
          next_coded[row] = staged.row_valid[row] && !staged.next_sig[row] && next_any[row];
        end
        PASS_MAGREF: begin
          plan_coded[row] = staged.row_valid[row] && staged.refinable[row];
          next_coded[row] = staged.row_valid[row] && staged.next_refinable[row];
        end
        default: begin
          plan_coded[row] = staged.row_valid[row] && !staged.sig[row] && !staged.visited[row];
          next_coded[row] = staged.row_valid[row] && !staged.next_sig[row] && !staged.next_visited[row];
        end
      endcase
    end
  end

  // Run mode needs a full-height column, every sample uncoded and insignificant
  // and no significant neighbour.
  assign next_run = (staged.pass_type == PASS_CLEANUP) && (&staged.row_valid) && (&next_coded) && !(|next_any);

  // ==========================================================================
  // Planner stage 2 plans
  // ==========================================================================

  plan_t after_plan;
  plan_t next_plan;
  plan_t column_plan;
  plan_t new_plan0;
  plan_t new_plan1;

  function automatic plan_t row_step(input logic [1:0] at, input logic [1:0] row, input logic [1:0] kind_pass,
                                     input logic [3:0][18:0] zero, input logic [3:0][18:0] refine);
    plan_t step;
    step       = PLAN_NONE;
    step.valid = 1'b1;
    step.at    = at;
    step.row   = row;
    if (kind_pass == PASS_MAGREF) begin
      step.kind  = STEP_MR;
      step.label = refine[row];
    end else begin
      step.kind  = STEP_ZC;
      step.label = zero[row];
    end
    return step;
  endfunction

  function automatic plan_t sign_step(input logic [1:0] row, input logic [3:0][18:0] sign_label,
                                      input logic [3:0] flip);
    plan_t step;
    step       = PLAN_NONE;
    step.valid = 1'b1;
    step.kind  = STEP_SC;
    step.row   = row;
    step.label = sign_label[row];
    step.flip  = flip[row];
    return step;
  endfunction

  function automatic plan_t uniform_step(input logic [2:0] kind, input logic [1:0] row);
    plan_t step;
    step       = PLAN_NONE;
    step.valid = 1'b1;
    step.kind  = kind;
    step.row   = row;
    step.label = CONTEXT_UNIFORM;
    return step;
  endfunction

  function automatic logic [1:0] first_row(input logic [3:0] rows);
    if (rows[0]) begin
      return 2'd0;
    end
    if (rows[1]) begin
      return 2'd1;
    end
    if (rows[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // First decision of the next column
  always_comb begin
    next_plan = PLAN_NONE;
    if (next_run) begin
      next_plan.valid = 1'b1;
      next_plan.kind  = STEP_RL;
      next_plan.label = CONTEXT_RUN;
    end else if (|next_coded) begin
      next_plan = row_step(AT_NEXT, first_row(next_coded), staged.pass_type, next_zero_context,
                           next_refine_context);
    end
    next_plan.at    = staged.next_inject ? AT_INJECT : AT_NEXT;
    next_plan.valid = next_plan.valid && staged.next_usable;
  end

  always_comb begin
    if (staged.next_usable) begin
      column_plan = next_plan;
    end else if (staged.segment_mark) begin
      column_plan = uniform_step(STEP_SEG, 2'd0);
    end else begin
      column_plan = PLAN_NONE;
    end
  end

  always_comb begin
    if (|(plan_coded & staged.later)) begin
      after_plan = row_step(AT_CURRENT, first_row(plan_coded & staged.later), staged.pass_type,
                            plan_zero_context, plan_refine_context);
    end else begin
      after_plan = column_plan;
    end
  end

  always_comb begin
    case (staged.kind)
      STEP_ZC: begin
        new_plan0 = after_plan;
        new_plan1 = sign_step(staged.row, plan_sign_select, plan_flip);
      end
      STEP_SC, STEP_MR: begin
        new_plan0 = after_plan;
        new_plan1 = after_plan;
      end
      STEP_RL: begin
        new_plan0 = column_plan;
        new_plan1 = uniform_step(STEP_UNI1, 2'd0);
      end
      STEP_UNI1: begin
        new_plan0 = uniform_step(STEP_UNI2, 2'd0);
        new_plan1 = uniform_step(STEP_UNI2, 2'd0);
      end
      STEP_UNI2: begin
        new_plan0 = sign_step({staged.upper, 1'b0}, plan_sign_select, plan_flip);
        new_plan1 = sign_step({staged.upper, 1'b1}, plan_sign_select, plan_flip);
      end
      STEP_SEG: begin
        new_plan0 = (staged.row == 2'd3) ? PLAN_NONE : uniform_step(STEP_SEG, staged.row + 2'd1);
        new_plan1 = new_plan0;
      end
      default: begin
        new_plan0 = PLAN_NONE;
        new_plan1 = PLAN_NONE;
      end
    endcase
  end

  // ==========================================================================
  // Search when the chain has stopped
  // ==========================================================================

  // A search attempt is judged in the cycle after its stage 1. An attempt
  // made in a cycle that pops the queue is dropped.
  logic attempt_ready;

  assign attempt_ready = staged.attempt && !chain && !issued_compute;

  assign first_valid   = attempt_ready && column_plan.valid;
  assign first_select  = column_plan.label;
  assign search_issue  = first_valid && first_ready;

  // An empty column is dropped without retiring the current one, which
  // stays the left neighbour of the column after it.
  assign search_skip       = search && next_empty;
  // A stripe or pass end waits until no entry is left ahead of its marker,
  // so that the row 3 line buffer is complete when it moves up.
  assign search_stripe_end = search && next_kind == KIND_STRIPE_END && next_ready && head_clear
                          && (!column_valid || write_count != 2'd2);
  assign search_pass_end   = search && next_kind == KIND_PASS_END && next_ready && !segmark_due && mq_idle
                          && head_clear && (!column_valid || write_count != 2'd2);

  assign queue_pop = shift_next || search_skip || search_stripe_end || search_pass_end;

  assign stripe_cross = search_stripe_end && second_kind == KIND_JOB && second_ready;

  // ==========================================================================
  // Retirement
  // ==========================================================================

  logic [63:0] retire_data;
  logic        retire_write;
  logic [1:0][7:0]  write_addr;
  logic [1:0][63:0] write_data;
  logic        write_issue;

  assign retire = column_valid && (shift_next || shift_inject || search_stripe_end || search_pass_end);

  // Visited flags are never cleared. A sample stays insignificant after a
  // SigProp visit only while it has a significant neighbour, so it is visited
  // again in every later SigProp pass, and a stale flag reads the same as a
  // fresh one.
  assign retire_data  = effect_data;
  assign retire_write = retire && (first_pass || effect_dirty);

  assign map_write          = retire;
  assign map_write_column   = column;
  assign map_write_any      = |effect_sig;
  assign map_write_full     = &(effect_sig | ~row_valid);
  assign map_write_top_sig  = effect_sig[0];
  assign map_write_top_sign = effect_data[15];
  assign map_write_swept    = &(effect_sig | effect_visited | ~row_valid);

  // Write queue, drained ahead of scheduler reads
  assign write_issue   = write_count != 2'd0;
  assign walk_read_gnt = coef_gnt && !write_issue;
  assign coef_req      = write_issue || walk_read_req;
  assign coef_we       = write_issue;
  assign coef_addr     = write_issue ? write_addr[0] : walk_read_addr;
  assign coef_wdata    = write_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 2'd0;
    end else begin
      write_count <= write_count - 2'(write_issue && coef_gnt) + 2'(retire_write);
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue && coef_gnt) begin
      write_addr[0] <= write_addr[1];
      write_data[0] <= write_data[1];
    end
    if (retire_write) begin
      if (write_count - 2'(write_issue && coef_gnt) == 2'd0) begin
        write_addr[0] <= {decoder_stripe, column};
        write_data[0] <= retire_data;
      end else begin
        write_addr[1] <= {decoder_stripe, column};
        write_data[1] <= retire_data;
      end
    end
  end

  // ==========================================================================
  // Decision chain registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      chain          <= 1'b0;
      issued_compute <= 1'b0;
      plan0          <= PLAN_NONE;
      plan1          <= PLAN_NONE;
      active         <= PLAN_NONE;
    end else begin
      issued_compute <= search_issue;
      if (search_issue) begin
        chain       <= 1'b1;
        issued_plan <= column_plan;
      end
      if (compute) begin
        active <= selected;
      end else if (stop) begin
        chain <= 1'b0;
      end
      if (staged.compute) begin
        plan0 <= new_plan0;
        plan1 <= new_plan1;
      end else if (stop) begin
        plan0 <= PLAN_NONE;
        plan1 <= PLAN_NONE;
      end
      if (pass_setup) begin
        chain <= 1'b0;
      end
    end
  end

  assign candidate0_valid   = staged.compute ? new_plan0.valid : plan0.valid;
  assign candidate0_select  = staged.compute ? new_plan0.label : plan0.label;
  assign candidate1_valid   = staged.compute ? new_plan1.valid : plan1.valid;
  assign candidate1_select  = staged.compute ? new_plan1.label : plan1.label;

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_uniform   <= 1'b0;
      segmark_bits    <= 3'd0;
      segmark_started <= 1'b0;
      segmark_error   <= 1'b0;
    end else begin
      if (apply && active.kind == STEP_UNI1) begin
        upper_uniform <= decision;
      end
      if (apply && active.kind == STEP_SEG) begin
        segmark_bits <= {segmark_bits[1:0], decision};
        if (active.row == 2'd3 && {segmark_bits[2:0], decision} != 4'b1010) begin
          segmark_error <= 1'b1;
        end
      end
      if (compute && selected.kind == STEP_SEG) begin
        segmark_started <= 1'b1;
      end
      if (pass_setup) begin
        segmark_started <= 1'b0;
      end
      if (start) begin
        segmark_error <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Current column and line buffers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else if (pass_setup || search_stripe_end || search_pass_end) begin
      column_valid <= 1'b0;
    end else if (compute) begin
      column_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      column            <= plan_column;
      column_data       <= plan_data;
      column_sig        <= plan_sig;
      column_left_sig   <= plan_left_sig;
      column_left_sign  <= plan_left_sign;
      column_right_sig  <= plan_right_sig;
      column_right_sign <= plan_right_sign;
      column_taps       <= plan_taps;
      column_dirty      <= (shift_next || shift_inject) ? 1'b0 : effect_dirty;
    end else if (apply) begin
      column_data  <= effect_data;
      column_sig   <= effect_sig;
      column_dirty <= effect_dirty;
    end
  end

  // Row 3 of the stripe above. Retired and dropped columns give their own
  // value, and the signs of skipped ones come from the bottom-row sign map,
  // which this row updates at every stripe end. A column skipped by SigProp is
  // empty or full. A column skipped by MagRef is empty. A column skipped by
  // cleanup is full or had every insignificant sample visited by the SigProp
  // pass, so every sample next to its row 3 that could be significant was
  // visited too and is not coded by the cleanup pass, so its row 3 may read 0.
  logic        dropped;

  assign dropped = queue_drop;

  // The row without the retiring column is formed from registers alone, for
  // the walker's stripe load.
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      if (current_valid[index]) begin
        final_base_sig[index]  = current_sig[index];
        final_base_sign[index] = current_sign[index];
      end else begin
        final_base_sig[index]  = (pass_type == PASS_SIGPROP) && stripe_full[index];
        final_base_sign[index] = bottom_sign_row[index];
      end
      retire_mask[index] = column_valid && column == 5'(index);
      final_sig[index]   = (retire && retire_mask[index]) ? effect_sig[3] : final_base_sig[index];
      final_sign[index]  = (retire && retire_mask[index]) ? effect_data[63] : final_base_sign[index];
    end
  end

  assign retire_row3_sig = effect_sig[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 32'd0;
    end else if (pass_setup || search_stripe_end) begin
      current_valid <= 32'd0;
    end else begin
      if (retire) begin
        current_valid[column] <= 1'b1;
      end
      if (dropped) begin
        current_valid[drop_column] <= 1'b1;
      end
      if (search_skip) begin
        current_valid[head_column] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_setup) begin
      above_sig  <= 32'd0;
      above_sign <= 32'd0;
    end else if (search_stripe_end) begin
      above_sig  <= final_sig;
      above_sign <= final_sign;
    end
    if (retire) begin
      current_sig[column]  <= effect_sig[3];
      current_sign[column] <= effect_data[63];
    end
    if (dropped) begin
      current_sig[drop_column]  <= drop_sig3;
      current_sign[drop_column] <= drop_sign3;
    end
    if (search_skip) begin
      current_sig[head_column]  <= head_sig[3];
      current_sign[head_column] <= head_data[63];
    end
  end

  // Row 0 of the stripe below, from the top-row maps. It stays 0 in the first
  // pass and with vertically causal contexts.
  logic [2:0]  below_stripe;
  logic        below_exists;
  logic [31:0] width_mask;

  assign below_stripe = pass_setup ? 3'd1 : decoder_stripe + 3'd2;
  assign below_exists = pass_setup ? (last_stripe != 3'd0) : (decoder_stripe + 3'd1 != last_stripe);
  assign top_stripe   = below_stripe;
  assign width_mask   = 32'hFFFF_FFFF >> (5'd31 - width_m1);

  assign below_next_sig  = (below_exists && !style_vcausal && !first_pass) ? (top_sig_row & width_mask) : 32'd0;
  assign below_next_sign = (below_exists && !style_vcausal && !first_pass) ? (top_sign_row & width_mask) : 32'd0;

  always_ff @(posedge clk) begin
    if (pass_setup || search_stripe_end) begin
      below_sig  <= below_next_sig;
      below_sign <= below_next_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decoder_stripe <= 3'd0;
    end else if (pass_setup) begin
      decoder_stripe <= 3'd0;
    end else if (search_stripe_end) begin
      decoder_stripe <= decoder_stripe + 3'd1;
    end
  end

  // ==========================================================================
  // Block and pass sequencing
  // ==========================================================================

  logic [2:0] context_index;
  logic       pass_ready;

  assign context_index = 3'(2 * LANE) + 3'(slot);
  assign pt_rd_addr    = (block_state == BLOCK_HEADER) ? {context_index, 4'd0}
                                                       : {context_index, 4'd1 + 4'(pass_index[5:2])};
  assign pt_rd_req     = (block_state == BLOCK_HEADER || block_state == BLOCK_LENGTHS) && !header_issued;

  assign pass_ready = walker_idle && write_count == 2'd0 && mq_idle && (first_pass || !overlap_seen);
  assign pass_setup = (block_state == BLOCK_PASS) && pass_ready;

  // The MQ initialization request is a register. It is set as the segment
  // starts and always cleared before the next one, which keeps the pass
  // control logic out of the decoder's code update path.
  assign walker_start   = pass_setup;
  assign segment_start  = pass_setup && (first_pass || style_termall);
  assign segment_base   = two_slots ? 8'd0 : {slot, 7'd0};
  assign segment_offset = next_offset;
  assign segment_length = style_termall ? pass_length : total_bytes;
  assign contexts_reset = pass_setup && (first_pass || style_reset);
  assign init_valid     = init_pending;
  assign busy           = block_state != BLOCK_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_state   <= BLOCK_IDLE;
      header_issued <= 1'b0;
      init_pending  <= 1'b0;
      pass_index    <= 6'd0;
      pass_type     <= PASS_CLEANUP;
      plane         <= 4'd0;
      next_offset   <= 11'd0;
      slot          <= 1'b0;
      two_slots     <= 1'b0;
    end else begin
      if (init_valid && init_done) begin
        init_pending <= 1'b0;
      end
      case (block_state)
        BLOCK_IDLE: begin
          if (start) begin
            block_state   <= BLOCK_HEADER;
            slot          <= start_slot;
            two_slots     <= start_two;
            header_issued <= 1'b0;
            pass_index    <= 6'd0;
            pass_type     <= PASS_CLEANUP;
            next_offset   <= 11'd0;
          end
        end
        BLOCK_HEADER, BLOCK_LENGTHS: begin
          if (pt_rd_req && pt_rd_gnt) begin
            header_issued <= 1'b1;
          end
          if (pt_rd_rvalid && header_issued) begin
            header_issued <= 1'b0;
            if (block_state == BLOCK_HEADER) begin
              plane <= 4'(pt_rd_rdata[20:16] - pt_rd_rdata[43:39] - 5'd1);
              if (pt_rd_rdata[49:44] == 6'd0) begin
                block_state <= BLOCK_FINISH;
              end else if (pt_rd_rdata[35]) begin
                block_state <= BLOCK_LENGTHS;
              end else begin
                block_state <= BLOCK_PASS;
              end
            end else begin
              block_state <= BLOCK_PASS;
            end
          end
        end
        BLOCK_PASS: begin
          if (pass_ready) begin
            block_state  <= BLOCK_RUN;
            init_pending <= first_pass || style_termall;
          end
        end
        BLOCK_RUN: begin
          if (search_pass_end) begin
            block_state <= BLOCK_PASS_END;
          end
        end
        BLOCK_PASS_END: begin
          if (pass_index + 6'd1 == pass_count) begin
            block_state <= BLOCK_FINISH;
          end else begin
            pass_index  <= pass_index + 6'd1;
            next_offset <= next_offset + 11'(pass_length);
            case (pass_type)
              PASS_CLEANUP: begin
                pass_type <= PASS_SIGPROP;
                plane     <= plane - 4'd1;
              end
              PASS_SIGPROP: pass_type <= PASS_MAGREF;
              default:      pass_type <= PASS_CLEANUP;
            endcase
            block_state <= (style_termall && pass_index[1:0] == 2'd3) ? BLOCK_LENGTHS : BLOCK_PASS;
          end
        end
        BLOCK_FINISH: begin
          if (walker_idle && write_count == 2'd0) begin
            block_state <= BLOCK_IDLE;
          end
        end
        default: begin
          block_state <= BLOCK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (block_state == BLOCK_HEADER && pt_rd_rvalid && header_issued) begin
      header <= pt_rd_rdata;
    end
    if (block_state == BLOCK_LENGTHS && pt_rd_rvalid && header_issued) begin
      length_word <= pt_rd_rdata;
    end
  end

endmodule
