// ----------------------------------------------------------------------------
// decode_lane.sv - Part 1 code-block decode lane with its two buffers
// ----------------------------------------------------------------------------

module decode_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Block start and result
  input  logic        start_valid,
  output logic        start_ready,
  input  logic        start_slot,
  input  logic        start_two,
  output logic        done_valid,
  output logic [63:0] result_header,
  output logic [1:0]  result_last_type,
  output logic [3:0]  result_last_plane,
  output logic [7:0]  result_status,
  output logic        result_slot,
  input  logic        enc_take,

  // Pass table read port
  output logic        pt_rd_req,
  output logic [6:0]  pt_rd_addr,
  input  logic        pt_rd_gnt,
  input  logic        pt_rd_rvalid,
  input  logic [63:0] pt_rd_rdata,

  // Byte buffer ports
  input  logic        bb_in_valid,
  output logic        bb_in_ready,
  input  logic [7:0]  bb_in_addr,
  input  logic [63:0] bb_in_data,
  input  logic        bb_enc_valid,
  input  logic [7:0]  bb_enc_addr,
  input  logic [63:0] bb_enc_data,
  input  logic        bb_asm_req,
  input  logic [7:0]  bb_asm_addr,
  output logic        bb_asm_gnt,
  output logic        bb_asm_rvalid,
  output logic [63:0] bb_asm_rdata,

  // Coefficient buffer encoder read
  input  logic        cb_enc_req,
  input  logic [7:0]  cb_enc_addr,
  output logic        cb_enc_rvalid,
  output logic [63:0] cb_enc_rdata,

  // Significance map for the encoder
  input  logic [2:0]  map_stripe,
  output logic [31:0] map_row,

  // Encoder overlap
  input  logic        enc_active,
  input  logic [7:0]  enc_pointer,
  input  logic        enc_read_done
);

  logic        core_clk;
  logic        core_busy;
  logic        fetch_pending;
  logic        busy_seen;
  logic        result_pending;
  logic        encoder_reading;
  logic        start;
  logic        segmark_error;

  // ==========================================================================
  // Block handshake and result
  // ==========================================================================

  assign start_ready = !core_busy && !busy_seen && !result_pending;
  assign start       = start_valid && start_ready;
  assign done_valid  = busy_seen && !core_busy;

  // The encoder reads the previous block from enc_take until enc_read_done, so
  // the first pass of a new block writes only behind its pointer meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_seen       <= 1'b0;
      result_pending  <= 1'b0;
      encoder_reading <= 1'b0;
    end else begin
      busy_seen <= core_busy;
      if (done_valid) begin
        result_pending <= 1'b1;
      end else if (enc_take) begin
        result_pending <= 1'b0;
      end
      if (enc_take) begin
        encoder_reading <= 1'b1;
      end else if (enc_read_done) begin
        encoder_reading <= 1'b0;
      end
    end
  end

  assign result_status = segmark_error ? 8'h10 : 8'h00;

  // ==========================================================================
  // Decoder core clock gate
  // ==========================================================================

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_busy || fetch_pending || start_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ==========================================================================
  // MQ decoder and bit-plane decoder
  // ==========================================================================

  logic        segment_start;
  logic [7:0]  segment_base;
  logic [10:0] segment_offset;
  logic [11:0] segment_length;
  logic        init_valid;
  logic        init_done;
  logic        contexts_reset;
  logic        first_valid;
  logic [18:0] first_select;
  logic        first_ready;
  logic        candidate0_valid;
  logic [18:0] candidate0_select;
  logic        candidate1_valid;
  logic [18:0] candidate1_select;
  logic        decision_valid;
  logic        decision;
  logic        mq_idle;
  logic [31:0] decision_count;
  logic        mq_req;
  logic [7:0]  mq_addr;
  logic        mq_gnt;
  logic        mq_rvalid;
  logic [63:0] byte_rdata;
  logic        coef_req;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_gnt;
  logic        coef_rvalid;
  logic [63:0] coef_rdata;

  mq_decoder u_mq_decoder (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .segment_start      (segment_start),
    .segment_base       (segment_base),
    .segment_offset     (segment_offset),
    .segment_length     (segment_length),
    .fetch_active       (core_busy),
    .fetch_pending      (fetch_pending),
    .init_valid         (init_valid),
    .init_done          (init_done),
    .contexts_reset     (contexts_reset),
    .first_valid        (first_valid),
    .first_select       (first_select),
    .first_ready        (first_ready),
    .candidate0_valid   (candidate0_valid),
    .candidate0_select  (candidate0_select),
    .candidate1_valid   (candidate1_valid),
    .candidate1_select  (candidate1_select),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .idle               (mq_idle),
    .decision_count     (decision_count),
    .read_req           (mq_req),
    .read_addr          (mq_addr),
    .read_gnt           (mq_gnt),
    .read_rvalid        (mq_rvalid),
    .read_rdata         (byte_rdata)
  );

  bitplane_decoder #(
    .LANE (LANE)
  ) u_bitplane_decoder (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start              (start),
    .start_slot         (start_slot),
    .start_two          (start_two),
    .busy               (core_busy),
    .header             (result_header),
    .last_type          (result_last_type),
    .last_plane         (result_last_plane),
    .segmark_error      (segmark_error),
    .slot               (result_slot),
    .pt_rd_req          (pt_rd_req),
    .pt_rd_addr         (pt_rd_addr),
    .pt_rd_gnt          (pt_rd_gnt),
    .pt_rd_rvalid       (pt_rd_rvalid),
    .pt_rd_rdata        (pt_rd_rdata),
    .segment_start      (segment_start),
    .segment_base       (segment_base),
    .segment_offset     (segment_offset),
    .segment_length     (segment_length),
    .init_valid         (init_valid),
    .init_done          (init_done),
    .contexts_reset     (contexts_reset),
    .first_valid        (first_valid),
    .first_select       (first_select),
    .first_ready        (first_ready),
    .candidate0_valid   (candidate0_valid),
    .candidate0_select  (candidate0_select),
    .candidate1_valid   (candidate1_valid),
    .candidate1_select  (candidate1_select),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .mq_idle            (mq_idle),
    .coef_req           (coef_req),
    .coef_we            (coef_we),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_gnt           (coef_gnt),
    .coef_rvalid        (coef_rvalid),
    .coef_rdata         (coef_rdata),
    .overlap_active     (encoder_reading || enc_active),
    .enc_pointer        (enc_pointer),
    .map_stripe         (map_stripe),
    .map_row            (map_row)
  );

  // ==========================================================================
  // Buffers
  // ==========================================================================

  byte_buffer u_byte_buffer (
    .clk        (clk),
    .rst        (rst),
    .enc_valid  (bb_enc_valid),
    .enc_addr   (bb_enc_addr),
    .enc_data   (bb_enc_data),
    .mq_req     (mq_req),
    .mq_addr    (mq_addr),
    .mq_gnt     (mq_gnt),
    .mq_rvalid  (mq_rvalid),
    .in_valid   (bb_in_valid),
    .in_addr    (bb_in_addr),
    .in_data    (bb_in_data),
    .in_ready   (bb_in_ready),
    .asm_req    (bb_asm_req),
    .asm_addr   (bb_asm_addr),
    .asm_gnt    (bb_asm_gnt),
    .asm_rvalid (bb_asm_rvalid),
    .rdata      (byte_rdata)
  );

  assign bb_asm_rdata = byte_rdata;

  coef_buffer u_coef_buffer (
    .clk         (clk),
    .rst         (rst),
    .enc_req     (cb_enc_req),
    .enc_addr    (cb_enc_addr),
    .enc_rvalid  (cb_enc_rvalid),
    .lane_req    (coef_req),
    .lane_we     (coef_we),
    .lane_addr   (coef_addr),
    .lane_wdata  (coef_wdata),
    .lane_gnt    (coef_gnt),
    .lane_rvalid (coef_rvalid),
    .rdata       (coef_rdata)
  );

  assign cb_enc_rdata = coef_rdata;

endmodule
