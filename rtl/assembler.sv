// ----------------------------------------------------------------------------
// assembler.sv - output record builder and slot region splicer
// ----------------------------------------------------------------------------

module assembler #(
  parameter int NUM_LANES   = 4,
  parameter int CUP_ENTRIES = 80
) (
  input  logic                       clk,
  input  logic                       rst,

  // Bypass records from the ingest
  input  logic                       byp_valid,
  output logic                       byp_ready,
  input  logic [15:0]                byp_tag,
  input  logic [7:0]                 byp_status,

  // Encoder record start
  input  logic                       rec_valid,
  output logic                       rec_ready,
  input  logic [15:0]                rec_tag,
  input  logic [7:0]                 rec_status,

  // Encoder MagSgn stream
  input  logic                       ms_valid,
  output logic                       ms_ready,
  input  logic [63:0]                ms_data,
  input  logic [3:0]                 ms_bytes,

  // Encoder record end
  input  logic                       end_valid,
  output logic                       end_ready,
  input  logic [1:0]                 end_lane,
  input  logic                       end_slot,
  input  logic [1:0]                 end_passes,
  input  logic [4:0]                 end_zero_planes,
  input  logic [11:0]                end_magsgn_len,
  input  logic [9:0]                 end_mel_len,
  input  logic [9:0]                 end_vlc_len,
  input  logic [9:0]                 end_sp_len,
  input  logic [9:0]                 end_mr_len,

  // Byte buffer read ports
  output logic [NUM_LANES-1:0]       bb_asm_req,
  output logic [7:0]                 bb_asm_addr,
  input  logic [NUM_LANES-1:0]       bb_asm_gnt,
  input  logic [NUM_LANES-1:0]       bb_asm_rvalid,
  input  logic [NUM_LANES-1:0][63:0] bb_asm_rdata,

  // Slot release
  output logic                       free_valid,
  output logic [1:0]                 free_lane,
  output logic                       free_slot,

  // Output FIFO write side
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [65:0]                out_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] A_IDLE        = 3'd0;
  localparam logic [2:0] A_BYP_TRAILER = 3'd1;
  localparam logic [2:0] A_MAGSGN      = 3'd2;
  localparam logic [2:0] A_SPLICE      = 3'd3;
  localparam logic [2:0] A_FLUSH       = 3'd4;
  localparam logic [2:0] A_TRAILER     = 3'd5;

  localparam logic [9:0] CUP_BYTES    = 10'(8 * CUP_ENTRIES);
  localparam int         BYPASS_DEPTH = 4;
  localparam int         READ_DEPTH   = 3;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [2:0]   state;
  logic [2:0]   state_next;

  // Bypass queue
  logic [23:0]  byp_entry [BYPASS_DEPTH];
  logic [1:0]   byp_write_ptr;
  logic [1:0]   byp_read_ptr;
  logic [2:0]   byp_count;
  logic         byp_push;
  logic         byp_pop;
  logic [15:0]  byp_head_tag;
  logic [7:0]   byp_head_status;
  logic         bypass_start;
  logic [2:0]   byp_ahead;
  logic         byp_first;

  // Output queue
  logic [65:0]  out_entry   [2];
  logic [3:0]   out_release [2];
  logic [1:0]   out_count;
  logic         out_pop;
  logic         can_push;
  logic         push_valid;
  logic [65:0]  push_data;
  logic [3:0]   push_release;

  // Record fields
  logic         rec_fire;
  logic         ms_fire;
  logic         end_fire;
  logic [15:0]  record_tag;
  logic [1:0]   record_lane;
  logic         record_slot;
  logic [1:0]   record_passes;
  logic [4:0]   record_zero_planes;
  logic [11:0]  record_magsgn_len;
  logic [9:0]   record_mel_len;
  logic [9:0]   record_vlc_len;
  logic [9:0]   record_sp_len;
  logic [9:0]   record_mr_len;
  logic [12:0]  record_cup_length;
  logic [10:0]  record_ref_length;
  logic [63:0]  header_beat;
  logic [63:0]  trailer_beat;

  // Slot ranges
  logic [1:0]   range_next;
  logic [9:0]   range_start;
  logic [10:0]  range_length;

  // Read issue
  logic [6:0]   read_entry;
  logic [2:0]   read_skip;
  logic [10:0]  read_remaining;
  logic [3:0]   read_avail;
  logic [3:0]   read_count;
  logic         read_grant;
  logic         range_load;
  logic [6:0]   read_entry_next;
  logic [10:0]  read_remaining_next;
  logic         read_request_next;
  logic         splice_done;

  // Read data queue
  logic [63:0]  fifo_data  [READ_DEPTH];
  logic [2:0]   fifo_skip  [READ_DEPTH];
  logic [3:0]   fifo_count [READ_DEPTH];
  logic [1:0]   fifo_meta_ptr;
  logic [1:0]   fifo_data_ptr;
  logic [1:0]   fifo_read_ptr;
  logic [2:0]   fifo_reserved;
  logic [2:0]   fifo_reserved_next;
  logic [2:0]   fifo_filled;
  logic         fifo_rvalid;
  logic         fifo_pop;

  // Packer
  logic [2:0]   pack_fill;
  logic [55:0]  pack_partial;
  logic [63:0]  pack_partial_wide;
  logic         pack_fire;
  logic [63:0]  pack_data;
  logic [2:0]   pack_skip;
  logic [3:0]   pack_count;
  logic [2:0]   pack_rotate;
  logic [63:0]  pack_rotated;
  logic [7:0][2:0] pack_byte;
  logic [3:0]   pack_sum;
  logic [63:0]  pack_low;
  logic [55:0]  pack_high;
  logic         pack_emit;

  // ==========================================================================
  // Bypass queue
  // ==========================================================================

  assign byp_ready = byp_count != 3'(BYPASS_DEPTH);
  assign byp_push  = byp_valid & byp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      byp_write_ptr <= '0;
      byp_read_ptr  <= '0;
      byp_count     <= '0;
    end else begin
      byp_write_ptr <= byp_write_ptr + 2'(byp_push);
      byp_read_ptr  <= byp_read_ptr + 2'(byp_pop);
      byp_count     <= byp_count + 3'(byp_push) - 3'(byp_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (byp_push) begin
      byp_entry[byp_write_ptr] <= {byp_status, byp_tag};
    end
  end

  // Bypass records that became ready before the pending encoder record: a record is ready from
  // the cycle it stands in the ingest's bypass register. While no encoder record is pending, and
  // in the cycle one is taken, every bypass record standing now counts, so an encoder record
  // raised in the next cycle comes after them; one that becomes ready in the same cycle as the
  // encoder record does not count, so the encoder record wins the tie.
  always_ff @(posedge clk) begin
    if (rst) begin
      byp_ahead <= '0;
    end else if (!rec_valid || rec_fire) begin
      byp_ahead <= byp_count + 3'(byp_valid) - 3'(byp_pop);
    end else if (byp_pop && (byp_ahead != 3'd0)) begin
      byp_ahead <= byp_ahead - 3'd1;
    end
  end

  assign byp_first = byp_ahead != 3'd0;

  assign byp_head_tag    = byp_entry[byp_read_ptr][15:0];
  assign byp_head_status = byp_entry[byp_read_ptr][23:16];

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // Two entries, so that can_push and ms_ready come straight from registers.
  assign can_push  = out_count != 2'd2;
  assign out_valid = out_count != 2'd0;
  assign out_data  = out_entry[0];
  assign out_pop   = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 2'(push_valid) - 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop && (out_count == 2'd2)) begin
      out_entry[0]   <= out_entry[1];
      out_release[0] <= out_release[1];
    end
    if (push_valid) begin
      if ((out_count == 2'd0) || ((out_count == 2'd1) && out_pop)) begin
        out_entry[0]   <= push_data;
        out_release[0] <= push_release;
      end else begin
        out_entry[1]   <= push_data;
        out_release[1] <= push_release;
      end
    end
  end

  // The slot is released once the trailer, and with it every byte of the slot, has entered the
  // output FIFO.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_lane  <= '0;
      free_slot  <= 1'b0;
    end else begin
      free_valid <= out_pop & out_release[0][3];
      if (out_pop) begin
        free_lane <= out_release[0][2:1];
        free_slot <= out_release[0][0];
      end
    end
  end

  // ==========================================================================
  // Record control
  // ==========================================================================

  // At a record boundary the record that became ready first is sent, an encoder record on a tie.
  assign rec_ready    = (state == A_IDLE) & can_push & ~byp_first;
  assign bypass_start = (state == A_IDLE) & can_push & (byp_count != 3'd0) & (~rec_valid | byp_first);
  assign ms_ready     = (state == A_MAGSGN) & can_push;
  assign end_ready    = (state == A_MAGSGN) & ~ms_valid;

  assign rec_fire = rec_valid & rec_ready;
  assign ms_fire  = ms_valid & ms_ready;
  assign end_fire = end_valid & end_ready;
  assign byp_pop  = (state == A_BYP_TRAILER) & can_push;

  assign record_cup_length = 13'(record_magsgn_len) + 13'(record_mel_len) + 13'(record_vlc_len);
  assign record_ref_length = 11'(record_sp_len) + 11'(record_mr_len);

  assign header_beat  = rec_fire ? {40'd0, rec_status, rec_tag} : {40'd0, byp_head_status, byp_head_tag};
  assign trailer_beat = {record_tag, 3'd0, record_zero_planes, 6'd0, record_passes,
                         5'd0, record_ref_length, 3'd0, record_cup_length};

  always_comb begin
    state_next   = state;
    push_valid   = 1'b0;
    push_data    = {2'b00, pack_low};
    push_release = 4'd0;

    case (state)
      A_IDLE: begin
        if (rec_fire) begin
          push_valid = 1'b1;
          push_data  = {2'b00, header_beat};
          state_next = A_MAGSGN;
        end else if (bypass_start) begin
          push_valid = 1'b1;
          push_data  = {2'b00, header_beat};
          state_next = A_BYP_TRAILER;
        end
      end

      A_BYP_TRAILER: begin
        if (can_push) begin
          push_valid = 1'b1;
          push_data  = {2'b01, byp_head_tag, 48'd0};
          state_next = A_IDLE;
        end
      end

      A_MAGSGN: begin
        push_valid = ms_fire & pack_emit;
        if (end_fire) begin
          state_next = A_SPLICE;
        end
      end

      A_SPLICE: begin
        push_valid = fifo_pop & pack_emit;
        if (splice_done) begin
          state_next = A_FLUSH;
        end
      end

      A_FLUSH: begin
        if (pack_fill == 3'd0) begin
          state_next = A_TRAILER;
        end else if (can_push) begin
          push_valid = 1'b1;
          push_data  = {2'b00, 8'd0, pack_partial};
          state_next = A_TRAILER;
        end
      end

      A_TRAILER: begin
        if (can_push) begin
          push_valid   = 1'b1;
          push_data    = {2'b01, trailer_beat};
          push_release = {1'b1, record_lane, record_slot};
          state_next   = A_IDLE;
        end
      end

      default: begin
        state_next = A_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= A_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Record fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rec_fire) begin
      record_tag <= rec_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_lane <= '0;
      record_slot <= 1'b0;
    end else if (end_fire) begin
      record_lane <= end_lane;
      record_slot <= end_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (end_fire) begin
      record_passes      <= end_passes;
      record_zero_planes <= end_zero_planes;
      record_magsgn_len  <= end_magsgn_len;
      record_mel_len     <= end_mel_len;
      record_vlc_len     <= end_vlc_len;
      record_sp_len      <= end_sp_len;
      record_mr_len      <= end_mr_len;
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Slot ranges: MEL, then VLC and SigProp, which are adjacent in the slot, then MagRef
  always_comb begin
    case (range_next)
      2'd0: begin
        range_start  = 10'd0;
        range_length = 11'(record_mel_len);
      end
      2'd1: begin
        range_start  = CUP_BYTES - record_vlc_len;
        range_length = 11'(record_vlc_len) + 11'(record_sp_len);
      end
      default: begin
        range_start  = 10'd0 - record_mr_len;
        range_length = 11'(record_mr_len);
      end
    endcase
  end

  assign read_grant = |(bb_asm_req & bb_asm_gnt);
  assign read_avail = 4'd8 - 4'(read_skip);
  assign read_count = (read_remaining < 11'(read_avail)) ? read_remaining[3:0] : read_avail;
  assign range_load = (state == A_SPLICE) & (read_remaining == 11'd0) & (range_next != 2'd3);

  always_comb begin
    read_entry_next     = read_entry;
    read_remaining_next = read_remaining;
    if (end_fire) begin
      read_remaining_next = '0;
    end else if (range_load) begin
      read_entry_next     = range_start[9:3];
      read_remaining_next = range_length;
    end else if (read_grant) begin
      read_entry_next     = read_entry + 7'd1;
      read_remaining_next = read_remaining - 11'(read_count);
    end
  end

  // The request is raised only when the read data queue has an entry for its data, so a read in
  // flight never waits for the output.
  assign fifo_reserved_next = fifo_reserved + 3'(read_grant) - 3'(fifo_pop);
  assign read_request_next  = (state_next == A_SPLICE) & (read_remaining_next != 11'd0) &
                              (fifo_reserved_next < 3'(READ_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_entry     <= '0;
      read_skip      <= '0;
      read_remaining <= '0;
      range_next     <= '0;
      bb_asm_req     <= '0;
    end else begin
      read_entry     <= read_entry_next;
      read_remaining <= read_remaining_next;
      bb_asm_req     <= read_request_next ? (NUM_LANES'(1) << record_lane) : '0;
      if (end_fire) begin
        range_next <= '0;
      end else if (range_load) begin
        range_next <= range_next + 2'd1;
      end
      if (range_load) begin
        read_skip <= range_start[2:0];
      end else if (read_grant) begin
        read_skip <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bb_asm_addr <= '0;
    end else begin
      bb_asm_addr <= {record_slot, read_entry_next};
    end
  end

  assign splice_done = (range_next == 2'd3) & (read_remaining == 11'd0) & (fifo_reserved == 3'd0);

  // ==========================================================================
  // Read data queue
  // ==========================================================================

  assign fifo_rvalid = bb_asm_rvalid[record_lane];
  assign fifo_pop    = (state == A_SPLICE) & (fifo_filled != 3'd0) & can_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_meta_ptr <= '0;
      fifo_data_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_reserved <= '0;
      fifo_filled   <= '0;
    end else begin
      if (read_grant) begin
        fifo_meta_ptr <= (fifo_meta_ptr == 2'(READ_DEPTH - 1)) ? 2'd0 : fifo_meta_ptr + 2'd1;
      end
      if (fifo_rvalid) begin
        fifo_data_ptr <= (fifo_data_ptr == 2'(READ_DEPTH - 1)) ? 2'd0 : fifo_data_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= (fifo_read_ptr == 2'(READ_DEPTH - 1)) ? 2'd0 : fifo_read_ptr + 2'd1;
      end
      fifo_reserved <= fifo_reserved_next;
      fifo_filled   <= fifo_filled + 3'(fifo_rvalid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      fifo_skip[fifo_meta_ptr]  <= read_skip;
      fifo_count[fifo_meta_ptr] <= read_count;
    end
    if (fifo_rvalid) begin
      fifo_data[fifo_data_ptr] <= bb_asm_rdata[record_lane];
    end
  end

  // ==========================================================================
  // Packer
  // ==========================================================================

  // Input bytes [skip, skip+count) land at window bytes [fill, fill+count) through a single
  // byte rotation by fill - skip.
  always_comb begin
    if (state == A_MAGSGN) begin
      pack_fire  = ms_fire;
      pack_data  = ms_data;
      pack_skip  = 3'd0;
      pack_count = ms_bytes;
    end else begin
      pack_fire  = fifo_pop;
      pack_data  = fifo_data[fifo_read_ptr];
      pack_skip  = fifo_skip[fifo_read_ptr];
      pack_count = fifo_count[fifo_read_ptr];
    end
  end

  assign pack_partial_wide = {8'd0, pack_partial};
  assign pack_rotate       = pack_fill - pack_skip;
  assign pack_sum          = {1'b0, pack_fill} + pack_count;
  assign pack_emit         = pack_sum[3];

  // Byte numbers are held unsigned, since a negative offset selects outside the word and
  // reads X in synthesis
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      pack_byte[position]             = 3'(position) - pack_rotate;
      pack_rotated[8 * position +: 8] = pack_data[8 * pack_byte[position] +: 8];
    end
  end

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      if (3'(position) < pack_fill) begin
        pack_low[8 * position +: 8] = pack_partial_wide[8 * position +: 8];
      end else if (4'(position) < pack_sum) begin
        pack_low[8 * position +: 8] = pack_rotated[8 * position +: 8];
      end else begin
        pack_low[8 * position +: 8] = 8'd0;
      end
    end
    for (int position = 0; position < 7; position++) begin
      if (4'(position + 8) < pack_sum) begin
        pack_high[8 * position +: 8] = pack_rotated[8 * position +: 8];
      end else begin
        pack_high[8 * position +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_fill <= '0;
    end else if (pack_fire) begin
      pack_fill <= pack_sum[2:0];
    end else if ((state == A_FLUSH) && can_push) begin
      pack_fill <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_fire) begin
      pack_partial <= pack_emit ? pack_high : pack_low[55:0];
    end
  end

endmodule
