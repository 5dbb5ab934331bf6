// ----------------------------------------------------------------------------
// ht_quad_scanner.sv - coefficient reads, stripe buffers and quad fetch
// ----------------------------------------------------------------------------

module ht_quad_scanner #(
  parameter int NUM_LANES   = 4,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          start,
  input  logic [1:0]                    lane,
  input  logic [4:0]                    width_m1,
  input  logic [4:0]                    height_m1,
  input  logic [3:0]                    cleanup_plane,
  input  logic                          refine,

  output logic [2:0]                    map_stripe,
  input  logic [NUM_LANES-1:0][31:0]    map_row,
  output logic                          take,

  output logic [NUM_LANES-1:0]          cb_enc_req,
  output logic [7:0]                    cb_enc_addr,
  input  logic [NUM_LANES-1:0]          cb_enc_rvalid,
  input  logic [NUM_LANES-1:0][63:0]    cb_enc_rdata,
  output logic [NUM_LANES-1:0]          enc_active,
  output logic [7:0]                    enc_pointer,
  output logic [NUM_LANES-1:0]          enc_read_done,

  input  logic                          advance,
  output logic                          quad_valid,
  output logic [3:0][12:0]              quad_sample,
  output logic [3:0]                    quad_line_pair,
  output logic [3:0]                    quad_index,
  output logic                          quad_last_in_row,
  output logic                          quad_last,

  output logic                          event_valid,
  output logic [3:0]                    event_stripe,
  output logic [4:0]                    event_column,
  output logic [3:0][2:0]               event_compact,
  output logic                          event_below,

  output logic                          events_finished,
  output logic                          done
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Block parameters
  // --------------------------------------------------------------------------
  logic [1:0]  lane_q;
  logic [4:0]  last_column;
  logic [3:0]  last_quad;
  logic [3:0]  last_pair;
  logic [2:0]  last_stripe;
  logic [4:0]  height_q;
  logic [3:0]  plane_q;
  logic [3:0]  refine_plane;
  logic        refine_q;
  logic [11:0] sigma_mask;
  logic [11:0] refine_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_q      <= '0;
      last_column <= '0;
      last_quad   <= '0;
      last_pair   <= '0;
      last_stripe <= '0;
      height_q    <= '0;
      plane_q     <= '0;
      refine_q    <= 1'b0;
    end else if (start) begin
      lane_q      <= lane;
      last_column <= width_m1;
      last_quad   <= width_m1[4:1];
      last_pair   <= height_m1[4:1];
      last_stripe <= height_m1[4:2];
      height_q    <= height_m1;
      plane_q     <= cleanup_plane;
      refine_q    <= refine;
    end
  end

  assign refine_plane = plane_q - 4'd1;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      sigma_mask[b]  = (b >= plane_q);
      refine_mask[b] = (b == refine_plane);
    end
  end

  function automatic logic [2:0] compact(input logic [12:0] sample);
    logic sigma;
    logic bit_q;
    sigma = |(sample[11:0] & sigma_mask);
    bit_q = |(sample[11:0] & refine_mask);
    return {sample[12], bit_q, sigma};
  endfunction

  // --------------------------------------------------------------------------
  // Significance map copy
  // --------------------------------------------------------------------------
  // The lane clears its map when it starts its next block, which it may do as
  // soon as take is seen, so every map row is copied first.
  logic [7:0][31:0] map_copy;
  logic [3:0]       map_count;
  logic             map_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_count  <= '0;
      map_busy   <= 1'b0;
      map_stripe <= '0;
      take       <= 1'b0;
    end else begin
      take <= 1'b0;
      if (start) begin
        map_count  <= '0;
        map_busy   <= 1'b1;
        map_stripe <= '0;
      end else if (map_busy) begin
        map_count  <= map_count + 4'd1;
        map_stripe <= map_stripe + 3'd1;
        if (map_stripe == last_stripe) begin
          map_busy <= 1'b0;
          take     <= 1'b1;
        end
      end
    end
  end

  // Storage words are written through their own clock gates, so they need no
  // hold multiplexers.
  for (genvar w = 0; w < 8; w++) begin : g_map_word
    logic        word_clk;
    logic [31:0] map_copy_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (map_busy && !start && (map_stripe == 3'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      map_copy_word <= map_row[lane_q];
    end

    assign map_copy[w] = map_copy_word;
  end

  // --------------------------------------------------------------------------
  // Fetch position
  // --------------------------------------------------------------------------
  logic [3:0] fetch_pair;
  logic [3:0] fetch_quad;
  logic       fetch_done;

  function automatic logic fetch_passed(input logic [3:0] pair, input logic [3:0] quad);
    return fetch_done || (fetch_pair > pair) || ((fetch_pair == pair) && (fetch_quad > quad));
  endfunction

  // --------------------------------------------------------------------------
  // Entry reads
  // --------------------------------------------------------------------------
  logic [3:0]            read_stripe;
  logic [4:0]            read_column;
  logic                  read_busy;
  logic                  read_map_ok;
  logic                  read_room;
  logic                  read_free;
  logic                  read_issue;
  logic                  read_skip;
  logic [31:0]           read_row;
  logic [QUEUE_BITS:0]   queue_count;
  logic [2:0]            inflight;
  logic [3:0]            token_valid;
  logic [3:0]            token_skip;
  logic [3:0][3:0]       token_stripe;
  logic [3:0][4:0]       token_column;
  logic [63:0]           read_data;

  assign read_map_ok = (map_count > read_stripe);
  assign read_room   = ({1'b0, queue_count} + {{(QUEUE_BITS - 2){1'b0}}, inflight} < QUEUE_DEPTH);
  assign read_free   = (read_stripe == 4'd0) || fetch_passed({read_stripe[2:0], 1'b0} - 4'd2, read_column[4:1]);
  assign read_issue  = read_busy && read_map_ok && read_room && read_free;
  assign read_row    = map_copy[read_stripe[2:0]];
  assign read_skip   = !read_row[read_column];

  always_comb begin
    inflight = '0;
    for (int i = 0; i < 4; i++) begin
      inflight = inflight + {2'b0, token_valid[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stripe   <= '0;
      read_column   <= '0;
      read_busy     <= 1'b0;
      token_valid   <= '0;
      token_skip    <= '0;
      enc_pointer   <= '0;
      enc_active    <= '0;
      enc_read_done <= '0;
    end else begin
      enc_read_done <= '0;
      token_valid   <= {token_valid[2:0], read_issue};
      token_skip    <= {token_skip[2:0], read_skip};
      token_stripe  <= {token_stripe[2:0], read_stripe};
      token_column  <= {token_column[2:0], read_column};
      if (start) begin
        read_stripe      <= '0;
        read_column      <= '0;
        read_busy        <= 1'b1;
        enc_pointer      <= '0;
        enc_active       <= '0;
        enc_active[lane] <= 1'b1;
      end else if (read_issue) begin
        if (read_column == last_column) begin
          read_column <= '0;
          read_stripe <= read_stripe + 4'd1;
          enc_pointer <= {read_stripe[2:0] + 3'd1, 5'd0};
          if (read_stripe[2:0] == last_stripe) begin
            read_busy             <= 1'b0;
            enc_pointer           <= 8'hff;
            enc_active            <= '0;
            enc_read_done[lane_q] <= 1'b1;
          end
        end else begin
          read_column <= read_column + 5'd1;
          enc_pointer <= {read_stripe[2:0], read_column + 5'd1};
        end
      end
    end
  end

  // Request and address leave from flops, so the lane sees them one cycle after
  // the issue decision and returns data two cycles later.
  logic       request;
  logic [7:0] request_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      request         <= 1'b0;
      request_address <= '0;
    end else begin
      request         <= read_issue && !read_skip;
      request_address <= {read_stripe[2:0], read_column};
    end
  end

  always_comb begin
    cb_enc_req         = '0;
    cb_enc_req[lane_q] = request;
  end

  assign cb_enc_addr = request_address;

  // Read data registered at the encoder edge
  always_ff @(posedge clk) begin
    if (cb_enc_rvalid[lane_q]) begin
      read_data <= cb_enc_rdata[lane_q];
    end
  end

  // --------------------------------------------------------------------------
  // Landing of the upper line pair
  // --------------------------------------------------------------------------
  logic [3:0][12:0]  land_sample;
  logic [2:0]        land_rows;
  logic [3:0]        land_row_valid;
  logic [31:0][25:0] upper_buffer;
  logic [3:0]        upper_stripe;
  logic [4:0]        upper_column;

  assign land_rows = {1'b0, height_q[4:2]} == {1'b0, token_stripe[3][2:0]} ? {1'b0, height_q[1:0]} : 3'd3;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      land_row_valid[r] = !token_skip[3] && (r <= land_rows);
      land_sample[r]    = land_row_valid[r] ? {read_data[16 * r + 15], read_data[16 * r + 3 +: 12]} : 13'd0;
    end
  end

  for (genvar w = 0; w < 32; w++) begin : g_upper_word
    logic        word_clk;
    logic [25:0] upper_buffer_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (token_valid[3] && (token_column[3] == 5'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      upper_buffer_word <= {land_sample[1], land_sample[0]};
    end

    assign upper_buffer[w] = upper_buffer_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_stripe <= '0;
      upper_column <= '0;
    end else if (start) begin
      upper_stripe <= '0;
      upper_column <= '0;
    end else if (token_valid[3]) begin
      if (token_column[3] == last_column) begin
        upper_column <= '0;
        upper_stripe <= upper_stripe + 4'd1;
      end else begin
        upper_column <= upper_column + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lower line pair queue
  // --------------------------------------------------------------------------
  // An entry of stripe s+1 may land while line pair 2s+1 still reads the lower
  // buffer, so its lower rows wait here until their columns have been fetched.
  typedef struct packed {
    logic [1:0][12:0] lower;
    logic [1:0][2:0]  upper_compact;
  } queue_entry_t;

  queue_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_BITS-1:0]          queue_head;
  logic [QUEUE_BITS-1:0]          queue_tail;
  queue_entry_t                   queue_in;
  queue_entry_t                   queue_out;
  logic                           queue_push;
  logic                           queue_pop;

  assign queue_in.lower         = {land_sample[3], land_sample[2]};
  assign queue_in.upper_compact = {compact(land_sample[1]), compact(land_sample[0])};
  assign queue_push             = token_valid[3];
  assign queue_out              = queue[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (start) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + {{QUEUE_BITS{1'b0}}, queue_push} - {{QUEUE_BITS{1'b0}}, queue_pop};
    end
  end

  for (genvar w = 0; w < QUEUE_DEPTH; w++) begin : g_queue_word
    logic         word_clk;
    queue_entry_t queue_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_tail == QUEUE_BITS'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      queue_word <= queue_in;
    end

    assign queue[w] = queue_word;
  end

  // --------------------------------------------------------------------------
  // Landing of the lower line pair and refinement events
  // --------------------------------------------------------------------------
  logic [31:0][25:0] lower_buffer;
  logic [31:0][11:0] compact_buffer;
  logic [3:0]        lower_stripe;
  logic [4:0]        lower_column;
  logic              lower_free;
  logic              lower_land;
  logic              extra_event;
  logic              events_done;
  logic [11:0]       land_compact;

  assign lower_free   = (lower_stripe == 4'd0) || fetch_passed({lower_stripe[2:0], 1'b0} - 4'd1, lower_column[4:1]);
  assign lower_land   = (queue_count != '0) && lower_free;
  assign queue_pop    = lower_land;
  assign extra_event  = !lower_land && refine_q && !events_done && (lower_stripe > {1'b0, last_stripe});
  assign land_compact = {compact(queue_out.lower[1]), compact(queue_out.lower[0]),
                         queue_out.upper_compact[1], queue_out.upper_compact[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_stripe <= '0;
      lower_column <= '0;
      events_done  <= 1'b0;
      event_valid  <= 1'b0;
    end else if (start) begin
      lower_stripe <= '0;
      lower_column <= '0;
      events_done  <= 1'b0;
      event_valid  <= 1'b0;
    end else begin
      event_valid <= (lower_land && refine_q) || extra_event;
      if (lower_land || extra_event) begin
        event_stripe  <= lower_stripe;
        event_column  <= lower_column;
        event_compact <= compact_buffer[lower_column];
        event_below   <= lower_land && queue_out.upper_compact[0][0];
        if (lower_column == last_column) begin
          lower_column <= '0;
          lower_stripe <= lower_stripe + 4'd1;
        end else begin
          lower_column <= lower_column + 5'd1;
        end
        if (lower_stripe == {1'b0, last_stripe} + 4'd2) begin
          events_done <= 1'b1;
        end
      end
    end
  end

  for (genvar w = 0; w < 32; w++) begin : g_lower_word
    logic        word_clk;
    logic [25:0] lower_word;
    logic [11:0] compact_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lower_land && (lower_column == 5'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      lower_word   <= queue_out.lower;
      compact_word <= land_compact;
    end

    assign lower_buffer[w]   = lower_word;
    assign compact_buffer[w] = compact_word;
  end

  // --------------------------------------------------------------------------
  // Quad fetch
  // --------------------------------------------------------------------------
  logic [4:0]  fetch_column;
  logic [3:0]  fetch_stripe;
  logic        fetch_ready;
  logic [25:0] fetch_left;
  logic [25:0] fetch_right;
  logic        fetch_right_valid;

  assign fetch_stripe = {1'b0, fetch_pair[3:1]};
  assign fetch_column = (fetch_quad == last_quad) ? last_column : {fetch_quad, 1'b1};

  always_comb begin
    if (fetch_pair[0]) begin
      fetch_ready = (lower_stripe > fetch_stripe) || ((lower_stripe == fetch_stripe) && (lower_column > fetch_column));
      fetch_left  = lower_buffer[{fetch_quad, 1'b0}];
      fetch_right = lower_buffer[{fetch_quad, 1'b1}];
    end else begin
      fetch_ready = (upper_stripe > fetch_stripe) || ((upper_stripe == fetch_stripe) && (upper_column > fetch_column));
      fetch_left  = upper_buffer[{fetch_quad, 1'b0}];
      fetch_right = upper_buffer[{fetch_quad, 1'b1}];
    end
    fetch_right_valid = ({fetch_quad, 1'b1} <= last_column);
  end

  logic fetch_load;
  logic fetch_clk;
  logic sample_clk;

  assign fetch_load = advance && !fetch_done && fetch_ready;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (advance || start || rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_pair <= '0;
      fetch_quad <= '0;
      fetch_done <= 1'b1;
      quad_valid <= 1'b0;
    end else if (start) begin
      fetch_pair <= '0;
      fetch_quad <= '0;
      fetch_done <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= fetch_load;
      if (fetch_load) begin
        if (fetch_quad == last_quad) begin
          fetch_quad <= '0;
          fetch_pair <= fetch_pair + 4'd1;
          if (fetch_pair == last_pair) begin
            fetch_done <= 1'b1;
          end
        end else begin
          fetch_quad <= fetch_quad + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge sample_clk) begin
    quad_sample[0]   <= fetch_left[12:0];
    quad_sample[1]   <= fetch_left[25:13];
    quad_sample[2]   <= fetch_right_valid ? fetch_right[12:0] : 13'd0;
    quad_sample[3]   <= fetch_right_valid ? fetch_right[25:13] : 13'd0;
    quad_line_pair   <= fetch_pair;
    quad_index       <= fetch_quad;
    quad_last_in_row <= (fetch_quad == last_quad);
    quad_last        <= (fetch_quad == last_quad) && (fetch_pair == last_pair);
  end

  assign events_finished = events_done || !refine_q;

  assign done = fetch_done && !read_busy && (queue_count == '0) && (inflight == '0)
             && (events_done || !refine_q) && !map_busy;

endmodule
