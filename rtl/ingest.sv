// ----------------------------------------------------------------------------
// ingest.sv - packet parser, subband table and slot fill
// ----------------------------------------------------------------------------

module ingest #(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Input FIFO read side
  input  logic                 rd_valid,
  input  logic [64:0]          rd_data,
  output logic                 rd_ready,

  // Slot allocation
  output logic                 alloc_req,
  output logic                 alloc_two,
  input  logic                 alloc_gnt,
  input  logic [1:0]           alloc_lane,
  input  logic                 alloc_slot,

  // Fill status
  output logic                 fill_done,
  output logic                 fill_drop,
  output logic [1:0]           fill_lane,
  output logic                 fill_slot,
  output logic                 fill_two,

  // Pass table write port
  output logic                 pt_wr_valid,
  input  logic                 pt_wr_ready,
  output logic [6:0]           pt_wr_addr,
  output logic [63:0]          pt_wr_data,

  // Byte buffer write ports
  output logic [NUM_LANES-1:0] bb_in_valid,
  input  logic [NUM_LANES-1:0] bb_in_ready,
  output logic [7:0]           bb_in_addr,
  output logic [63:0]          bb_in_data,

  // Bypass records
  output logic                 byp_valid,
  input  logic                 byp_ready,
  output logic [15:0]          byp_tag,
  output logic [7:0]           byp_status
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] S_IDLE    = 3'd0;
  localparam logic [2:0] S_CONFIG  = 3'd1;
  localparam logic [2:0] S_HEAD1   = 3'd2;
  localparam logic [2:0] S_LENGTHS = 3'd3;
  localparam logic [2:0] S_ALLOC   = 3'd4;
  localparam logic [2:0] S_DATA    = 3'd5;
  localparam logic [2:0] S_OVERRUN = 3'd6;
  localparam logic [2:0] S_DROP    = 3'd7;

  localparam logic [7:0] TYPE_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_BLOCK  = 8'h02;

  localparam logic [2:0] STATUS_OK      = 3'd0;
  localparam logic [2:0] STATUS_SUBBAND = 3'd1;
  localparam logic [2:0] STATUS_BYPASS  = 3'd2;
  localparam logic [2:0] STATUS_PLANES  = 3'd3;
  localparam logic [2:0] STATUS_PASSES  = 3'd4;
  localparam logic [2:0] STATUS_BYTES   = 3'd5;
  localparam logic [2:0] STATUS_LENGTH  = 3'd6;

  localparam int LENGTH_ROWS = 9;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [2:0]   state;
  logic [2:0]   state_next;

  logic [63:0]  beat;
  logic         beat_last;
  logic [7:0]   beat_type;
  logic         consume;

  // Subband table
  logic [63:0]        entry_valid;
  logic [63:0][4:0]   entry_mb;
  logic [63:0][1:0]   entry_orient;

  // Configuration packet
  logic [7:0]   config_index;
  logic [6:0]   config_remaining;
  logic [3:0]   config_count;
  logic [7:0]   config_mask;
  logic [15:0]  config_window;
  logic [7:0][6:0] config_rotated;
  logic [7:0][2:0] config_byte;
  logic [4:0]   config_row;
  logic [4:0]   config_row_next;
  logic [63:0]  config_write;

  // Beat 0 checks
  logic [5:0]   lookup_index;
  logic         lookup_valid;
  logic [4:0]   lookup_mb;
  logic [1:0]   lookup_orient;
  logic [4:0]   lookup_planes;
  logic [5:0]   lookup_limit;
  logic         lookup_p_above;
  logic [2:0]   lookup_status;

  // Block fields
  logic [15:0]  block_tag;
  logic [4:0]   block_mb;
  logic [1:0]   block_orient;
  logic [4:0]   block_width;
  logic [4:0]   block_height;
  logic [5:0]   block_style;
  logic [4:0]   block_zero_planes;
  logic [2:0]   block_head_status;
  logic         block_planes_zero;
  logic [5:0]   block_pass_limit;
  logic [5:0]   block_passes;
  logic [11:0]  block_bytes;
  logic         block_two;

  // Beat 1 checks
  logic [7:0]   pass_count;
  logic [2:0]   head1_status;
  logic [3:0]   pass_count_last_row;

  // Length beats
  logic [3:0]   length_row;
  logic [3:0]   length_last_row;
  logic [3:0]   length_last_mask;
  logic         length_is_last;
  logic [3:0]   length_field_valid;
  logic [15:0]  length_field [4];
  logic [13:0]  length_beat_sum;
  logic [11:0]  length_budget;
  logic         length_big;
  logic [11:0]  length_sum;
  logic         length_over;
  logic         length_over_seen;
  logic         length_sum_zero;
  logic         length_row_busy;
  logic         length_write;
  logic [LENGTH_ROWS-1:0][47:0] length_buffer;

  // Data beats
  logic [7:0]   data_index;
  logic [7:0]   data_last_index;
  logic         data_is_last;
  logic         data_busy;

  // Fill tracking
  logic         fill_active;
  logic         fill_active_next;
  logic         data_pending;
  logic         fill_complete;
  logic         alloc_fire;

  // Pass table writer
  logic         pt_busy;
  logic         pt_busy_next;
  logic [3:0]   pt_index;
  logic [3:0]   pt_last_index;
  logic [3:0]   pt_row;
  logic [47:0]  pt_row_word;
  logic [63:0]  header_word;

  // Records
  logic         byp_busy;
  logic         record_load;
  logic [2:0]   record_status;
  logic [15:0]  record_tag;
  logic         drop_load;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  assign beat      = rd_data[63:0];
  assign beat_last = rd_data[64];
  assign beat_type = rd_data[7:0];

  assign byp_busy        = byp_valid & ~byp_ready;
  assign data_busy       = |(bb_in_valid & ~bb_in_ready);
  assign length_row_busy = pt_busy & (pt_index <= length_row + 4'd1);

  // A block's beat 0 waits for the bypass register so that any record of the block can be
  // loaded later without a stall. It also waits while the header word of the previous block
  // is still to be written, because that word is formed from the block fields.
  always_comb begin
    case (state)
      S_IDLE:    rd_ready = ~((beat_type == TYPE_BLOCK) & (byp_busy | (pt_busy & (pt_index == 4'd0))));
      S_LENGTHS: rd_ready = ~length_row_busy;
      S_ALLOC:   rd_ready = 1'b0;
      S_DATA:    rd_ready = ~data_busy;
      default:   rd_ready = 1'b1;
    endcase
  end

  assign consume = rd_valid & rd_ready;

  // ==========================================================================
  // Subband table
  // ==========================================================================

  // Configuration window
  assign config_count    = (config_remaining >= 7'd8) ? 4'd8 : config_remaining[3:0];
  assign config_mask     = ~(8'hff << config_count);
  assign config_window   = {8'd0, config_mask} << config_index[2:0];
  assign config_row      = config_index[7:3];
  assign config_row_next = config_index[7:3] + 5'd1;

  // Entry byte j of the beat goes to the table column (first index + j) mod 8. The byte
  // number is held unsigned, because a size cast of the signed difference stays signed and
  // its negative offset selects outside the beat, which reads X in synthesis.
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      config_byte[column]    = 3'(column) - config_index[2:0];
      config_rotated[column] = beat[8 * config_byte[column] +: 7];
    end
  end

  // rd_ready is always set in S_CONFIG, so the write takes rd_valid alone. This keeps the
  // byte buffer handshake off the paths into the table's clock gates.
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      config_write[entry] = (state == S_CONFIG) & rd_valid &
                            (((config_row == 5'(entry / 8)) & config_window[entry % 8]) |
                             ((config_row_next == 5'(entry / 8)) & config_window[8 + entry % 8]));
    end
  end

  // Table entries
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic       entry_clk;
    logic       valid_bit;
    logic [4:0] mb_word;
    logic [1:0] orient_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (config_write[entry] || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid_bit <= 1'b0;
      end else begin
        valid_bit <= 1'b1;
      end
    end

    always_ff @(posedge entry_clk) begin
      mb_word     <= config_rotated[entry % 8][4:0];
      orient_word <= config_rotated[entry % 8][6:5];
    end

    assign entry_valid[entry]  = valid_bit;
    assign entry_mb[entry]     = mb_word;
    assign entry_orient[entry] = orient_word;
  end

  // Configuration progress
  always_ff @(posedge clk) begin
    if (rst) begin
      config_index     <= '0;
      config_remaining <= '0;
    end else if (consume) begin
      if (state == S_IDLE) begin
        config_index     <= {2'd0, beat[13:8]};
        config_remaining <= beat[22:16];
      end else if (state == S_CONFIG) begin
        config_index     <= config_index + 8'd8;
        config_remaining <= config_remaining - 7'(config_count);
      end
    end
  end

  // ==========================================================================
  // Beat 0 checks
  // ==========================================================================

  assign lookup_index   = beat[13:8];
  assign lookup_valid   = entry_valid[lookup_index];
  assign lookup_mb      = entry_mb[lookup_index];
  assign lookup_orient  = entry_orient[lookup_index];
  assign lookup_p_above = beat[60:56] > lookup_mb;
  assign lookup_planes  = lookup_mb - beat[60:56];
  assign lookup_limit   = 6'({lookup_planes, 1'b0} + lookup_planes) - 6'd2;

  always_comb begin
    if (!lookup_valid) begin
      lookup_status = STATUS_SUBBAND;
    end else if (beat[48]) begin
      lookup_status = STATUS_BYPASS;
    end else if (lookup_p_above || (lookup_planes > 5'd12)) begin
      lookup_status = STATUS_PLANES;
    end else begin
      lookup_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_IDLE) && consume && (beat_type == TYPE_BLOCK)) begin
      block_tag         <= beat[31:16];
      block_width       <= beat[36:32];
      block_height      <= beat[44:40];
      block_style       <= beat[53:48];
      block_zero_planes <= beat[60:56];
      block_mb          <= lookup_mb;
      block_orient      <= lookup_orient;
      block_head_status <= lookup_status;
      block_planes_zero <= lookup_planes == 5'd0;
      block_pass_limit  <= lookup_limit;
    end
  end

  // ==========================================================================
  // Beat 1 checks
  // ==========================================================================

  assign pass_count          = beat[7:0];
  assign pass_count_last_row = 4'((pass_count[5:0] - 6'd1) >> 2);

  always_comb begin
    if (block_head_status != STATUS_OK) begin
      head1_status = block_head_status;
    end else if ((pass_count != 8'd0) && (block_planes_zero || (pass_count > {2'd0, block_pass_limit}))) begin
      head1_status = STATUS_PASSES;
    end else begin
      head1_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_HEAD1) && consume) begin
      block_passes    <= pass_count[5:0];
      length_last_row <= pass_count_last_row;
      for (int field = 0; field < 4; field++) begin
        length_last_mask[field] <= (pass_count[1:0] == 2'd0) | (2'(field) < pass_count[1:0]);
      end
    end
  end

  // ==========================================================================
  // Length beats
  // ==========================================================================

  // Last-row flag and field mask come from registers to keep the length sum path short
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      length_field_valid[field] = ~length_is_last | length_last_mask[field];
      length_field[field]       = beat[16 * field +: 16] & {16{length_field_valid[field]}};
    end
  end

  // The beat's sum is compared with what is left of the 2,048 bytes, so that only a comparator
  // follows the carry-save tree on the reject path.
  assign length_big      = |{length_field[3][15:12], length_field[2][15:12],
                             length_field[1][15:12], length_field[0][15:12]};
  assign length_beat_sum = 14'(length_field[0][11:0]) + 14'(length_field[1][11:0]) +
                           14'(length_field[2][11:0]) + 14'(length_field[3][11:0]);
  assign length_budget   = 12'd2048 - block_bytes;
  assign length_over     = length_big | (length_beat_sum > 14'(length_budget));
  assign length_sum      = block_bytes + length_beat_sum[11:0];
  assign length_sum_zero = (block_bytes == 12'd0) &
                           ~(|{length_field[3], length_field[2], length_field[1], length_field[0]});

  always_ff @(posedge clk) begin
    if (rst) begin
      length_row     <= '0;
      length_is_last <= 1'b0;
    end else if ((state == S_HEAD1) && consume) begin
      length_row     <= '0;
      length_is_last <= pass_count_last_row == 4'd0;
    end else if ((state == S_LENGTHS) && consume) begin
      length_row     <= length_row + 4'd1;
      length_is_last <= length_row + 4'd1 == length_last_row;
    end
  end

  // The byte limit is judged at the last length beat, so a packet that ends before it gets
  // status 0x06 even when an earlier beat already passed the limit.
  always_ff @(posedge clk) begin
    if (rst) begin
      length_over_seen <= 1'b0;
    end else if ((state == S_HEAD1) && consume) begin
      length_over_seen <= 1'b0;
    end else if ((state == S_LENGTHS) && consume && length_over) begin
      length_over_seen <= 1'b1;
    end
  end

  // Accepted lengths are at most 2,048, so 12 bits of each field are kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_bytes <= '0;
    end else if ((state == S_HEAD1) && consume) begin
      block_bytes <= '0;
    end else if ((state == S_LENGTHS) && consume) begin
      block_bytes <= length_sum;
    end
  end

  assign block_two = block_bytes > 12'd1024;

  // Length rows. As for the table, the write is formed without the byte buffer handshake.
  assign length_write = (state == S_LENGTHS) & rd_valid & ~length_row_busy;

  for (genvar row = 0; row < LENGTH_ROWS; row++) begin : g_length_row
    logic        row_clk;
    logic [47:0] row_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((length_write && (length_row == 4'(row))) || rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // The last row holds passes 32 and 33 only, since n is at most 34 once checked.
    if (row == LENGTH_ROWS - 1) begin : g_last
      always_ff @(posedge row_clk) begin
        row_word <= {24'd0, length_field[1][11:0], length_field[0][11:0]};
      end
    end else begin : g_full
      always_ff @(posedge row_clk) begin
        row_word <= {length_field[3][11:0], length_field[2][11:0],
                     length_field[1][11:0], length_field[0][11:0]};
      end
    end

    assign length_buffer[row] = row_word;
  end

  // ==========================================================================
  // Parser state
  // ==========================================================================

  // A packet that runs long is rejected at the first beat past its expected end (S_OVERRUN).
  always_comb begin
    state_next    = state;
    record_load   = 1'b0;
    record_status = STATUS_OK;
    record_tag    = block_tag;
    drop_load     = 1'b0;

    case (state)
      S_IDLE: begin
        if (consume) begin
          if (beat_type == TYPE_CONFIG) begin
            state_next = beat_last ? S_IDLE : S_CONFIG;
          end else if (beat_type == TYPE_BLOCK) begin
            if (beat_last) begin
              record_load   = 1'b1;
              record_tag    = beat[31:16];
              record_status = (lookup_status != STATUS_OK) ? lookup_status : STATUS_LENGTH;
            end else begin
              state_next = S_HEAD1;
            end
          end else begin
            state_next = beat_last ? S_IDLE : S_DROP;
          end
        end
      end

      S_CONFIG: begin
        if (consume && beat_last) begin
          state_next = S_IDLE;
        end
      end

      S_HEAD1: begin
        if (consume) begin
          if (head1_status != STATUS_OK) begin
            record_load   = 1'b1;
            record_status = head1_status;
            state_next    = beat_last ? S_IDLE : S_DROP;
          end else if (pass_count == 8'd0) begin
            record_load = beat_last;
            state_next  = beat_last ? S_IDLE : S_OVERRUN;
          end else if (beat_last) begin
            record_load   = 1'b1;
            record_status = STATUS_LENGTH;
            state_next    = S_IDLE;
          end else begin
            state_next = S_LENGTHS;
          end
        end
      end

      S_LENGTHS: begin
        if (consume) begin
          if (!length_is_last) begin
            if (beat_last) begin
              record_load   = 1'b1;
              record_status = STATUS_LENGTH;
              state_next    = S_IDLE;
            end
          end else if (length_over || length_over_seen) begin
            record_load   = 1'b1;
            record_status = STATUS_BYTES;
            state_next    = beat_last ? S_IDLE : S_DROP;
          end else if (length_sum_zero) begin
            state_next = beat_last ? S_ALLOC : S_OVERRUN;
          end else if (beat_last) begin
            record_load   = 1'b1;
            record_status = STATUS_LENGTH;
            state_next    = S_IDLE;
          end else begin
            state_next = S_ALLOC;
          end
        end
      end

      S_ALLOC: begin
        if (alloc_fire) begin
          state_next = (block_bytes == 12'd0) ? S_IDLE : S_DATA;
        end
      end

      S_DATA: begin
        if (consume) begin
          if (beat_last && !data_is_last) begin
            record_load   = 1'b1;
            record_status = STATUS_LENGTH;
            drop_load     = 1'b1;
            state_next    = S_IDLE;
          end else if (data_is_last) begin
            state_next = beat_last ? S_IDLE : S_OVERRUN;
          end
        end
      end

      S_OVERRUN: begin
        if (consume) begin
          record_load   = 1'b1;
          record_status = STATUS_LENGTH;
          drop_load     = data_pending;
          state_next    = beat_last ? S_IDLE : S_DROP;
        end
      end

      default: begin
        if (consume && beat_last) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Bypass record
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      byp_valid <= 1'b0;
    end else if (record_load) begin
      byp_valid <= 1'b1;
    end else if (byp_ready) begin
      byp_valid <= 1'b0;
    end
  end

  // Loaded while the register is free, so that the check paths end in data inputs only
  always_ff @(posedge clk) begin
    if (!byp_valid || byp_ready) begin
      byp_tag    <= record_tag;
      byp_status <= {5'd0, record_status};
    end
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  assign alloc_fire = alloc_req & alloc_gnt;

  // The request waits until the previous block's fill is complete, so that fill_done and the
  // pass table writes of consecutive blocks never overlap.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_req <= 1'b0;
    end else begin
      alloc_req <= (state_next == S_ALLOC) & ~alloc_fire & ~fill_active_next & ~pt_busy_next;
    end
  end

  assign alloc_two = block_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_lane <= '0;
      fill_slot <= 1'b0;
      fill_two  <= 1'b0;
    end else if (alloc_fire) begin
      fill_lane <= alloc_lane;
      fill_slot <= alloc_slot & ~block_two;
      fill_two  <= block_two;
    end
  end

  // ==========================================================================
  // Fill tracking
  // ==========================================================================

  assign fill_complete = fill_active & ~data_pending & ~(|bb_in_valid) & ~pt_busy;

  always_comb begin
    fill_active_next = fill_active;
    if (alloc_fire) begin
      fill_active_next = 1'b1;
    end else if (fill_complete || drop_load) begin
      fill_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active  <= 1'b0;
      data_pending <= 1'b0;
      fill_done    <= 1'b0;
      fill_drop    <= 1'b0;
    end else begin
      fill_active <= fill_active_next;
      fill_done   <= fill_complete;
      fill_drop   <= drop_load;
      if (alloc_fire) begin
        data_pending <= block_bytes != 12'd0;
      end else if (drop_load) begin
        data_pending <= 1'b0;
      end else if ((state == S_DATA) && consume && data_is_last && beat_last) begin
        data_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Byte buffer writer
  // ==========================================================================

  assign data_is_last = data_index == data_last_index;

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      data_index      <= '0;
      data_last_index <= 8'((block_bytes - 12'd1) >> 3);
    end else if ((state == S_DATA) && consume) begin
      data_index <= data_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bb_in_valid <= '0;
    end else if ((state == S_DATA) && consume) begin
      bb_in_valid <= NUM_LANES'(1) << fill_lane;
    end else begin
      bb_in_valid <= bb_in_valid & ~bb_in_ready;
    end
  end

  // A two-slot block has slot 0 as its base and runs over into slot 1 with bit 7 of the index.
  always_ff @(posedge clk) begin
    if ((state == S_DATA) && consume) begin
      bb_in_addr <= {fill_slot | data_index[7], data_index[6:0]};
      bb_in_data <= beat;
    end
  end

  // ==========================================================================
  // Pass table writer
  // ==========================================================================

  assign header_word = {2'd0, block_bytes, block_passes, block_zero_planes, block_style,
                        block_height, block_width, block_orient, block_mb, block_tag};

  assign pt_row      = pt_index - 4'd1;
  assign pt_row_word = length_buffer[pt_row];

  assign pt_wr_valid = pt_busy;
  assign pt_wr_addr  = {fill_lane, fill_slot, pt_index};
  assign pt_wr_data  = (pt_index == 4'd0) ? header_word :
                       {4'd0, pt_row_word[47:36], 4'd0, pt_row_word[35:24],
                        4'd0, pt_row_word[23:12], 4'd0, pt_row_word[11:0]};

  always_comb begin
    pt_busy_next = pt_busy;
    if (alloc_fire) begin
      pt_busy_next = 1'b1;
    end else if (pt_busy && pt_wr_ready && (pt_index == pt_last_index)) begin
      pt_busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_busy       <= 1'b0;
      pt_index      <= '0;
      pt_last_index <= '0;
    end else begin
      pt_busy <= pt_busy_next;
      if (alloc_fire) begin
        pt_index      <= '0;
        pt_last_index <= length_last_row + 4'd1;
      end else if (pt_busy && pt_wr_ready) begin
        pt_index <= pt_index + 4'd1;
      end
    end
  end

endmodule
