// ----------------------------------------------------------------------------
// ht_encoder.sv - shared HT block encoder
// ----------------------------------------------------------------------------

module ht_encoder #(
  parameter int NUM_LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // block order from control
  input  logic                          enc_valid,
  output logic                          enc_ready,
  input  logic [1:0]                    enc_lane,
  input  logic                          enc_slot,

  // lane results
  input  logic [NUM_LANES-1:0][63:0]    result_header,
  input  logic [NUM_LANES-1:0][1:0]     result_last_type,
  input  logic [NUM_LANES-1:0][3:0]     result_last_plane,
  input  logic [NUM_LANES-1:0][7:0]     result_status,
  input  logic [NUM_LANES-1:0]          result_slot,
  output logic [NUM_LANES-1:0]          enc_take,

  // coefficient buffers
  output logic [NUM_LANES-1:0]          cb_enc_req,
  output logic [7:0]                    cb_enc_addr,
  input  logic [NUM_LANES-1:0]          cb_enc_rvalid,
  input  logic [NUM_LANES-1:0][63:0]    cb_enc_rdata,
  output logic [2:0]                    map_stripe,
  input  logic [NUM_LANES-1:0][31:0]    map_row,
  output logic [NUM_LANES-1:0]          enc_active,
  output logic [7:0]                    enc_pointer,
  output logic [NUM_LANES-1:0]          enc_read_done,

  // byte buffers
  output logic [NUM_LANES-1:0]          bb_enc_valid,
  output logic [7:0]                    bb_enc_addr,
  output logic [63:0]                   bb_enc_data,

  // assembler
  output logic                          rec_valid,
  input  logic                          rec_ready,
  output logic [15:0]                   rec_tag,
  output logic [7:0]                    rec_status,
  output logic                          ms_valid,
  input  logic                          ms_ready,
  output logic [63:0]                   ms_data,
  output logic [3:0]                    ms_bytes,
  output logic                          end_valid,
  input  logic                          end_ready,
  output logic [1:0]                    end_lane,
  output logic                          end_slot,
  output logic [1:0]                    end_passes,
  output logic [4:0]                    end_zero_planes,
  output logic [11:0]                   end_magsgn_len,
  output logic [9:0]                    end_mel_len,
  output logic [9:0]                    end_vlc_len,
  output logic [9:0]                    end_sp_len,
  output logic [9:0]                    end_mr_len
);

  localparam int CUP_ENTRIES = 80;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    TERMINATE,
    FINISH,
    REPORT
  } state_t;

  state_t state;
  logic   core_clk;
  logic   gate_enable;

  assign gate_enable = (state != IDLE) || enc_valid || rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // --------------------------------------------------------------------------
  // Block parameters
  // --------------------------------------------------------------------------
  logic [1:0]  lane;
  logic        slot;
  logic [15:0] tag;
  logic [4:0]  bit_planes;
  logic [4:0]  width_m1;
  logic [4:0]  height_m1;
  logic        causal;
  logic [1:0]  last_type;
  logic [3:0]  last_plane;
  logic [3:0]  cleanup_plane;
  logic        refine;
  logic        magref;

  logic [63:0] header;

  assign header = result_header[enc_lane];

  always_ff @(posedge core_clk) begin
    if (enc_valid && enc_ready) begin
      lane       <= enc_lane;
      slot       <= result_slot[enc_lane];
      tag        <= header[15:0];
      bit_planes <= header[20:16];
      width_m1   <= header[27:23];
      height_m1  <= header[32:28];
      causal     <= header[36];
      last_type  <= result_last_type[enc_lane];
      last_plane <= result_last_plane[enc_lane];
      rec_status <= result_status[enc_lane];
    end
  end

  slot_agrees: assert property (
    @(posedge clk) disable iff (rst)
      !(enc_valid && enc_ready) || (enc_slot == result_slot[enc_lane]));

  assign cleanup_plane = (last_type == 2'd0) ? last_plane : last_plane + 4'd1;
  assign refine        = (last_type != 2'd0);
  assign magref        = (last_type == 2'd2);
  assign rec_tag       = tag;

  // --------------------------------------------------------------------------
  // Block sequence
  // --------------------------------------------------------------------------
  logic start;
  logic quads_done;
  logic scan_done;
  logic events_finished;
  logic mel_idle;
  logic vlc_idle;
  logic refine_idle;
  logic writer_done;
  logic magsgn_done;
  logic rec_sent;
  logic take;
  logic terminate;

  assign start     = (state == SETUP);
  assign enc_ready = (state == IDLE);
  assign terminate = (state == TERMINATE);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      state     <= IDLE;
      rec_valid <= 1'b0;
      rec_sent  <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
        rec_sent  <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (enc_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          rec_valid <= 1'b1;
          rec_sent  <= 1'b0;
          state     <= RUN;
        end
        RUN: begin
          if (quads_done && scan_done && mel_idle && vlc_idle && refine_idle) begin
            state <= TERMINATE;
          end
        end
        TERMINATE: begin
          state <= FINISH;
        end
        FINISH: begin
          if (writer_done && magsgn_done && rec_sent) begin
            end_valid <= 1'b1;
            state     <= REPORT;
          end
        end
        default: begin
          if (end_ready) begin
            end_valid <= 1'b0;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    enc_take       = '0;
    enc_take[lane] = take;
  end

  // --------------------------------------------------------------------------
  // Quad pipeline
  // --------------------------------------------------------------------------
  logic             advance;
  logic             quad_valid;
  logic [3:0][12:0] quad_sample;
  logic [3:0]       quad_line_pair;
  logic [3:0]       quad_index;
  logic             quad_last_in_row;
  logic             quad_last;
  logic             event_valid;
  logic [3:0]       event_stripe;
  logic [4:0]       event_column;
  logic [3:0][2:0]  event_compact;
  logic             event_below;

  ht_quad_scanner #(
    .NUM_LANES (NUM_LANES)
  ) u_scanner (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (start),
    .lane             (lane),
    .width_m1         (width_m1),
    .height_m1        (height_m1),
    .cleanup_plane    (cleanup_plane),
    .refine           (refine),
    .map_stripe       (map_stripe),
    .map_row          (map_row),
    .take             (take),
    .cb_enc_req       (cb_enc_req),
    .cb_enc_addr      (cb_enc_addr),
    .cb_enc_rvalid    (cb_enc_rvalid),
    .cb_enc_rdata     (cb_enc_rdata),
    .enc_active       (enc_active),
    .enc_pointer      (enc_pointer),
    .enc_read_done    (enc_read_done),
    .advance          (advance),
    .quad_valid       (quad_valid),
    .quad_sample      (quad_sample),
    .quad_line_pair   (quad_line_pair),
    .quad_index       (quad_index),
    .quad_last_in_row (quad_last_in_row),
    .quad_last        (quad_last),
    .event_valid      (event_valid),
    .event_stripe     (event_stripe),
    .event_column     (event_column),
    .event_compact    (event_compact),
    .event_below      (event_below),
    .events_finished  (events_finished),
    .done             (scan_done)
  );

  logic             context_valid;
  logic             context_initial;
  logic             context_pair_second;
  logic             context_last_in_row;
  logic             context_last;
  logic [3:0]       context_rho;
  logic [2:0]       context_q;
  logic [3:0]       context_u_bound;
  logic [3:0]       context_u;
  logic [3:0]       context_eps;
  logic [3:0][12:0] context_v;
  logic             context_mel_valid;
  logic             context_mel_symbol;

  ht_quad_context u_context (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cleanup_plane   (cleanup_plane),
    .last_column     (width_m1),
    .advance         (advance),
    .in_valid        (quad_valid),
    .in_sample       (quad_sample),
    .in_line_pair    (quad_line_pair),
    .in_index        (quad_index),
    .in_last_in_row  (quad_last_in_row),
    .in_last         (quad_last),
    .out_valid       (context_valid),
    .out_initial     (context_initial),
    .out_pair_second (context_pair_second),
    .out_last_in_row (context_last_in_row),
    .out_last        (context_last),
    .out_rho         (context_rho),
    .out_context     (context_q),
    .out_u_bound     (context_u_bound),
    .out_u           (context_u),
    .out_eps         (context_eps),
    .out_v           (context_v),
    .out_mel_valid   (context_mel_valid),
    .out_mel_symbol  (context_mel_symbol)
  );

  logic        mel_event_valid;
  logic [1:0]  mel_event_count;
  logic [1:0]  mel_event_symbol;
  logic        word_valid;
  logic        word_last;
  logic [51:0] magsgn_bits;
  logic [5:0]  magsgn_count;
  logic [22:0] vlc_bits;
  logic [4:0]  vlc_count;

  ht_quad_coder u_coder (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_valid          (context_valid),
    .in_initial        (context_initial),
    .in_pair_second    (context_pair_second),
    .in_last_in_row    (context_last_in_row),
    .in_last           (context_last),
    .in_rho            (context_rho),
    .in_context        (context_q),
    .in_u_bound        (context_u_bound),
    .in_u              (context_u),
    .in_eps            (context_eps),
    .in_v              (context_v),
    .in_mel_valid      (context_mel_valid),
    .in_mel_symbol     (context_mel_symbol),
    .mel_valid         (mel_event_valid),
    .mel_count         (mel_event_count),
    .mel_symbol        (mel_event_symbol),
    .out_valid         (word_valid),
    .out_last          (word_last),
    .out_magsgn        (magsgn_bits),
    .out_magsgn_length (magsgn_count),
    .out_vlc           (vlc_bits),
    .out_vlc_length    (vlc_count)
  );

  logic word_take;

  assign word_take = word_valid && advance;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      quads_done <= 1'b0;
    end else if (start) begin
      quads_done <= 1'b0;
    end else if (word_take && word_last) begin
      quads_done <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Cleanup streams
  // --------------------------------------------------------------------------
  logic            magsgn_room;
  logic [11:0]     magsgn_length;

  ht_magsgn_packer u_magsgn (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .in_valid   (word_take),
    .in_bits    (magsgn_bits),
    .in_count   (magsgn_count),
    .flush      (quads_done),
    .room       (magsgn_room),
    .out_enable (rec_sent),
    .ms_valid   (ms_valid),
    .ms_ready   (ms_ready),
    .ms_data    (ms_data),
    .ms_bytes   (ms_bytes),
    .done       (magsgn_done),
    .length     (magsgn_length)
  );

  assign advance = magsgn_room;

  logic [3:0]           stream_request;
  logic [3:0]           stream_grant;
  logic [3:0][3:0][7:0] stream_bytes;
  logic [3:0][2:0]      stream_count;
  logic [3:0][9:0]      stream_length;

  ht_mel_coder u_mel (
    .clk         (core_clk),
    .rst         (rst),
    .start       (start),
    .in_valid    (mel_event_valid && advance),
    .in_count    (mel_event_count),
    .in_symbol   (mel_event_symbol),
    .terminate   (quads_done),
    .out_request (stream_request[0]),
    .out_grant   (stream_grant[0]),
    .out_bytes   (stream_bytes[0]),
    .out_count   (stream_count[0]),
    .idle        (mel_idle)
  );

  // The VLC stream starts with a byte that later holds Scup >> 4, then four
  // bits of ones in place of the low Scup nibble.
  ht_bit_packer #(
    .RULE     (2),
    .IN_BITS  (23),
    .ACC_BITS (64)
  ) u_vlc_packer (
    .clk         (core_clk),
    .rst         (rst),
    .init        (start),
    .init_bits   (16'h0fff),
    .init_count  (5'd12),
    .init_flag   (1'b0),
    .in_valid    (word_take),
    .in_bits     (vlc_bits),
    .in_count    (vlc_count),
    .flush       (quads_done),
    .out_request (stream_request[1]),
    .out_grant   (stream_grant[1]),
    .out_bytes   (stream_bytes[1]),
    .out_count   (stream_count[1]),
    .idle        (vlc_idle)
  );

  // --------------------------------------------------------------------------
  // Refinement streams
  // --------------------------------------------------------------------------
  ht_refine_coder u_refine (
    .clk           (core_clk),
    .rst           (rst),
    .start         (start),
    .last_column   (width_m1),
    .height_m1     (height_m1),
    .causal        (causal),
    .magref        (magref),
    .event_valid   (event_valid),
    .event_stripe  (event_stripe),
    .event_column  (event_column),
    .event_compact (event_compact),
    .event_below   (event_below),
    .events_done   (events_finished),
    .sp_request    (stream_request[2]),
    .sp_grant      (stream_grant[2]),
    .sp_bytes      (stream_bytes[2]),
    .sp_count      (stream_count[2]),
    .mr_request    (stream_request[3]),
    .mr_grant      (stream_grant[3]),
    .mr_bytes      (stream_bytes[3]),
    .mr_count      (stream_count[3]),
    .idle          (refine_idle)
  );

  // --------------------------------------------------------------------------
  // Slot regions
  // --------------------------------------------------------------------------
  logic bb_valid;

  ht_slot_writer #(
    .CUP_ENTRIES (CUP_ENTRIES)
  ) u_writer (
    .clk      (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (start),
    .slot     (slot),
    .refine   (refine),
    .request  (stream_request),
    .bytes    (stream_bytes),
    .count    (stream_count),
    .grant    (stream_grant),
    .finish   (terminate),
    .bb_valid (bb_valid),
    .bb_addr  (bb_enc_addr),
    .bb_data  (bb_enc_data),
    .done     (writer_done),
    .length   (stream_length)
  );

  always_comb begin
    bb_enc_valid       = '0;
    bb_enc_valid[lane] = bb_valid;
  end

  // --------------------------------------------------------------------------
  // End of block
  // --------------------------------------------------------------------------
  assign end_lane        = lane;
  assign end_slot        = slot;
  assign end_passes      = last_type + 2'd1;
  assign end_zero_planes = bit_planes - 5'd1 - {1'b0, cleanup_plane};
  assign end_magsgn_len  = magsgn_length;
  assign end_mel_len     = stream_length[0];
  assign end_vlc_len     = stream_length[1];
  assign end_sp_len      = stream_length[2];
  assign end_mr_len      = stream_length[3];

endmodule
