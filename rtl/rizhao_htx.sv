// ----------------------------------------------------------------------------
// rizhao_htx.sv - JPEG 2000 to HTJ2K code-block transcoder top
// ----------------------------------------------------------------------------

module rizhao_htx (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // Input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int NUM_LANES   = 4;
  localparam int CUP_ENTRIES = 80;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Resets
  logic                              fabric_port_rst;
  logic                              fabric_dp_rst;
  logic                              ports_open;
  logic                              core_fifo_rst;
  logic                              core_dp_rst;
  logic                              output_read_rst;

  // Input FIFO
  logic                              in_wr_valid;
  logic [64:0]                       in_wr_data;
  logic                              in_wr_ready;
  logic                              in_rd_valid;
  logic [64:0]                       in_rd_data;
  logic                              in_rd_ready;

  // Output FIFO
  logic                              out_wr_valid;
  logic [65:0]                       out_wr_data;
  logic                              out_wr_ready;
  logic                              out_rd_valid;
  logic [65:0]                       out_rd_data;
  logic                              out_rd_ready;

  // Slot allocation and fill status
  logic                              alloc_req;
  logic                              alloc_two;
  logic                              alloc_gnt;
  logic [1:0]                        alloc_lane;
  logic                              alloc_slot;
  logic                              fill_done;
  logic                              fill_drop;
  logic [1:0]                        fill_lane;
  logic                              fill_slot;
  logic                              fill_two;

  // Pass table
  logic                              pt_wr_valid;
  logic                              pt_wr_ready;
  logic [6:0]                        pt_wr_addr;
  logic [63:0]                       pt_wr_data;
  logic [NUM_LANES-1:0]              pt_rd_req;
  logic [NUM_LANES-1:0][6:0]         pt_rd_addr;
  logic [NUM_LANES-1:0]              pt_rd_gnt;
  logic [NUM_LANES-1:0]              pt_rd_rvalid;
  logic [63:0]                       pt_rd_rdata;

  // Lane starts and results
  logic [NUM_LANES-1:0]              start_valid;
  logic [NUM_LANES-1:0]              start_ready;
  logic [NUM_LANES-1:0]              start_slot;
  logic [NUM_LANES-1:0]              start_two;
  logic [NUM_LANES-1:0]              done_valid;
  logic [NUM_LANES-1:0][63:0]        result_header;
  logic [NUM_LANES-1:0][1:0]         result_last_type;
  logic [NUM_LANES-1:0][3:0]         result_last_plane;
  logic [NUM_LANES-1:0][7:0]         result_status;
  logic [NUM_LANES-1:0]              result_slot;
  logic [NUM_LANES-1:0]              enc_take;

  // Encoder order
  logic                              enc_valid;
  logic                              enc_ready;
  logic [1:0]                        enc_lane;
  logic                              enc_slot;

  // Byte buffers
  logic [NUM_LANES-1:0]              bb_in_valid;
  logic [NUM_LANES-1:0]              bb_in_ready;
  logic [7:0]                        bb_in_addr;
  logic [63:0]                       bb_in_data;
  logic [NUM_LANES-1:0]              bb_enc_valid;
  logic [7:0]                        bb_enc_addr;
  logic [63:0]                       bb_enc_data;
  logic [NUM_LANES-1:0]              bb_asm_req;
  logic [7:0]                        bb_asm_addr;
  logic [NUM_LANES-1:0]              bb_asm_gnt;
  logic [NUM_LANES-1:0]              bb_asm_rvalid;
  logic [NUM_LANES-1:0][63:0]        bb_asm_rdata;

  // Coefficient buffers and encoder overlap
  logic [NUM_LANES-1:0]              cb_enc_req;
  logic [7:0]                        cb_enc_addr;
  logic [NUM_LANES-1:0]              cb_enc_rvalid;
  logic [NUM_LANES-1:0][63:0]        cb_enc_rdata;
  logic [2:0]                        map_stripe;
  logic [NUM_LANES-1:0][31:0]        map_row;
  logic [NUM_LANES-1:0]              enc_active;
  logic [7:0]                        enc_pointer;
  logic [NUM_LANES-1:0]              enc_read_done;

  // Bypass records
  logic                              byp_valid;
  logic                              byp_ready;
  logic [15:0]                       byp_tag;
  logic [7:0]                        byp_status;

  // Encoder to assembler
  logic                              rec_valid;
  logic                              rec_ready;
  logic [15:0]                       rec_tag;
  logic [7:0]                        rec_status;
  logic                              ms_valid;
  logic                              ms_ready;
  logic [63:0]                       ms_data;
  logic [3:0]                        ms_bytes;
  logic                              end_valid;
  logic                              end_ready;
  logic [1:0]                        end_lane;
  logic                              end_slot;
  logic [1:0]                        end_passes;
  logic [4:0]                        end_zero_planes;
  logic [11:0]                       end_magsgn_len;
  logic [9:0]                        end_mel_len;
  logic [9:0]                        end_vlc_len;
  logic [9:0]                        end_sp_len;
  logic [9:0]                        end_mr_len;

  // Slot release
  logic                              free_valid;
  logic [1:0]                        free_lane;
  logic                              free_slot;

  // The flow stitches the scan chains
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (test_mode),
    .fabric_port_rst (fabric_port_rst),
    .fabric_dp_rst   (fabric_dp_rst),
    .ports_open      (ports_open),
    .core_fifo_rst   (core_fifo_rst),
    .core_dp_rst     (core_dp_rst)
  );

  // ==========================================================================
  // Input stream
  // ==========================================================================

  axis_rx u_axis_rx (
    .clk             (fabric_clk),
    .fabric_port_rst (fabric_port_rst),
    .fabric_dp_rst   (fabric_dp_rst),
    .ports_open      (ports_open),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .fifo_valid      (in_wr_valid),
    .fifo_data       (in_wr_data),
    .fifo_ready      (in_wr_ready)
  );

  async_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_input_fifo (
    .wr_clk   (fabric_clk),
    .wr_rst   (fabric_dp_rst),
    .wr_valid (in_wr_valid),
    .wr_data  (in_wr_data),
    .wr_ready (in_wr_ready),
    .rd_clk   (core_clk),
    .rd_rst   (core_fifo_rst),
    .rd_valid (in_rd_valid),
    .rd_data  (in_rd_data),
    .rd_ready (in_rd_ready),
    .scan_en  (scan_en)
  );

  ingest #(
    .NUM_LANES (NUM_LANES)
  ) u_ingest (
    .clk         (core_clk),
    .rst         (core_dp_rst),
    .scan_en     (scan_en),
    .rd_valid    (in_rd_valid),
    .rd_data     (in_rd_data),
    .rd_ready    (in_rd_ready),
    .alloc_req   (alloc_req),
    .alloc_two   (alloc_two),
    .alloc_gnt   (alloc_gnt),
    .alloc_lane  (alloc_lane),
    .alloc_slot  (alloc_slot),
    .fill_done   (fill_done),
    .fill_drop   (fill_drop),
    .fill_lane   (fill_lane),
    .fill_slot   (fill_slot),
    .fill_two    (fill_two),
    .pt_wr_valid (pt_wr_valid),
    .pt_wr_ready (pt_wr_ready),
    .pt_wr_addr  (pt_wr_addr),
    .pt_wr_data  (pt_wr_data),
    .bb_in_valid (bb_in_valid),
    .bb_in_ready (bb_in_ready),
    .bb_in_addr  (bb_in_addr),
    .bb_in_data  (bb_in_data),
    .byp_valid   (byp_valid),
    .byp_ready   (byp_ready),
    .byp_tag     (byp_tag),
    .byp_status  (byp_status)
  );

  // ==========================================================================
  // Pass table and control
  // ==========================================================================

  pass_table #(
    .NUM_LANES (NUM_LANES)
  ) u_pass_table (
    .clk          (core_clk),
    .rst          (core_dp_rst),
    .pt_wr_valid  (pt_wr_valid),
    .pt_wr_ready  (pt_wr_ready),
    .pt_wr_addr   (pt_wr_addr),
    .pt_wr_data   (pt_wr_data),
    .pt_rd_req    (pt_rd_req),
    .pt_rd_addr   (pt_rd_addr),
    .pt_rd_gnt    (pt_rd_gnt),
    .pt_rd_rvalid (pt_rd_rvalid),
    .pt_rd_rdata  (pt_rd_rdata)
  );

  htx_ctrl #(
    .NUM_LANES (NUM_LANES)
  ) u_ctrl (
    .clk         (core_clk),
    .rst         (core_dp_rst),
    .alloc_req   (alloc_req),
    .alloc_two   (alloc_two),
    .alloc_gnt   (alloc_gnt),
    .alloc_lane  (alloc_lane),
    .alloc_slot  (alloc_slot),
    .fill_done   (fill_done),
    .fill_drop   (fill_drop),
    .fill_lane   (fill_lane),
    .fill_slot   (fill_slot),
    .fill_two    (fill_two),
    .start_valid (start_valid),
    .start_ready (start_ready),
    .start_slot  (start_slot),
    .start_two   (start_two),
    .done_valid  (done_valid),
    .enc_valid   (enc_valid),
    .enc_ready   (enc_ready),
    .enc_lane    (enc_lane),
    .enc_slot    (enc_slot),
    .free_valid  (free_valid),
    .free_lane   (free_lane),
    .free_slot   (free_slot)
  );

  // ==========================================================================
  // Decode lanes
  // ==========================================================================

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    decode_lane #(
      .LANE (k)
    ) u_lane (
      .clk               (core_clk),
      .rst               (core_dp_rst),
      .scan_en           (scan_en),

      .start_valid       (start_valid[k]),
      .start_ready       (start_ready[k]),
      .start_slot        (start_slot[k]),
      .start_two         (start_two[k]),
      .done_valid        (done_valid[k]),

      .result_header     (result_header[k]),
      .result_last_type  (result_last_type[k]),
      .result_last_plane (result_last_plane[k]),
      .result_status     (result_status[k]),
      .result_slot       (result_slot[k]),
      .enc_take          (enc_take[k]),

      .pt_rd_req         (pt_rd_req[k]),
      .pt_rd_addr        (pt_rd_addr[k]),
      .pt_rd_gnt         (pt_rd_gnt[k]),
      .pt_rd_rvalid      (pt_rd_rvalid[k]),
      .pt_rd_rdata       (pt_rd_rdata),

      .bb_in_valid       (bb_in_valid[k]),
      .bb_in_ready       (bb_in_ready[k]),
      .bb_in_addr        (bb_in_addr),
      .bb_in_data        (bb_in_data),
      .bb_enc_valid      (bb_enc_valid[k]),
      .bb_enc_addr       (bb_enc_addr),
      .bb_enc_data       (bb_enc_data),
      .bb_asm_req        (bb_asm_req[k]),
      .bb_asm_addr       (bb_asm_addr),
      .bb_asm_gnt        (bb_asm_gnt[k]),
      .bb_asm_rvalid     (bb_asm_rvalid[k]),
      .bb_asm_rdata      (bb_asm_rdata[k]),

      .cb_enc_req        (cb_enc_req[k]),
      .cb_enc_addr       (cb_enc_addr),
      .cb_enc_rvalid     (cb_enc_rvalid[k]),
      .cb_enc_rdata      (cb_enc_rdata[k]),
      .map_stripe        (map_stripe),
      .map_row           (map_row[k]),
      .enc_active        (enc_active[k]),
      .enc_pointer       (enc_pointer),
      .enc_read_done     (enc_read_done[k])
    );
  end

  // ==========================================================================
  // HT encoder and assembler
  // ==========================================================================

  ht_encoder #(
    .NUM_LANES (NUM_LANES)
  ) u_encoder (
    .clk               (core_clk),
    .rst               (core_dp_rst),
    .scan_en           (scan_en),
    .enc_valid         (enc_valid),
    .enc_ready         (enc_ready),
    .enc_lane          (enc_lane),
    .enc_slot          (enc_slot),
    .result_header     (result_header),
    .result_last_type  (result_last_type),
    .result_last_plane (result_last_plane),
    .result_status     (result_status),
    .result_slot       (result_slot),
    .enc_take          (enc_take),
    .cb_enc_req        (cb_enc_req),
    .cb_enc_addr       (cb_enc_addr),
    .cb_enc_rvalid     (cb_enc_rvalid),
    .cb_enc_rdata      (cb_enc_rdata),
    .map_stripe        (map_stripe),
    .map_row           (map_row),
    .enc_active        (enc_active),
    .enc_pointer       (enc_pointer),
    .enc_read_done     (enc_read_done),
    .bb_enc_valid      (bb_enc_valid),
    .bb_enc_addr       (bb_enc_addr),
    .bb_enc_data       (bb_enc_data),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_tag           (rec_tag),
    .rec_status        (rec_status),
    .ms_valid          (ms_valid),
    .ms_ready          (ms_ready),
    .ms_data           (ms_data),
    .ms_bytes          (ms_bytes),
    .end_valid         (end_valid),
    .end_ready         (end_ready),
    .end_lane          (end_lane),
    .end_slot          (end_slot),
    .end_passes        (end_passes),
    .end_zero_planes   (end_zero_planes),
    .end_magsgn_len    (end_magsgn_len),
    .end_mel_len       (end_mel_len),
    .end_vlc_len       (end_vlc_len),
    .end_sp_len        (end_sp_len),
    .end_mr_len        (end_mr_len)
  );

  assembler #(
    .NUM_LANES   (NUM_LANES),
    .CUP_ENTRIES (CUP_ENTRIES)
  ) u_assembler (
    .clk             (core_clk),
    .rst             (core_dp_rst),
    .byp_valid       (byp_valid),
    .byp_ready       (byp_ready),
    .byp_tag         (byp_tag),
    .byp_status      (byp_status),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_tag         (rec_tag),
    .rec_status      (rec_status),
    .ms_valid        (ms_valid),
    .ms_ready        (ms_ready),
    .ms_data         (ms_data),
    .ms_bytes        (ms_bytes),
    .end_valid       (end_valid),
    .end_ready       (end_ready),
    .end_lane        (end_lane),
    .end_slot        (end_slot),
    .end_passes      (end_passes),
    .end_zero_planes (end_zero_planes),
    .end_magsgn_len  (end_magsgn_len),
    .end_mel_len     (end_mel_len),
    .end_vlc_len     (end_vlc_len),
    .end_sp_len      (end_sp_len),
    .end_mr_len      (end_mr_len),
    .bb_asm_req      (bb_asm_req),
    .bb_asm_addr     (bb_asm_addr),
    .bb_asm_gnt      (bb_asm_gnt),
    .bb_asm_rvalid   (bb_asm_rvalid),
    .bb_asm_rdata    (bb_asm_rdata),
    .free_valid      (free_valid),
    .free_lane       (free_lane),
    .free_slot       (free_slot),
    .out_valid       (out_wr_valid),
    .out_ready       (out_wr_ready),
    .out_data        (out_wr_data)
  );

  // ==========================================================================
  // Output stream
  // ==========================================================================

  // The read side stays in reset until the ports open, so that its head
  // register never takes a word while the write side may still be stale
  assign output_read_rst = fabric_dp_rst | ~ports_open;

  async_fifo #(
    .WIDTH (66),
    .DEPTH (8)
  ) u_output_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_fifo_rst),
    .wr_valid (out_wr_valid),
    .wr_data  (out_wr_data),
    .wr_ready (out_wr_ready),
    .rd_clk   (fabric_clk),
    .rd_rst   (output_read_rst),
    .rd_valid (out_rd_valid),
    .rd_data  (out_rd_data),
    .rd_ready (out_rd_ready),
    .scan_en  (scan_en)
  );

  axis_tx u_axis_tx (
    .clk             (fabric_clk),
    .fabric_port_rst (fabric_port_rst),
    .fabric_dp_rst   (fabric_dp_rst),
    .ports_open      (ports_open),
    .fifo_valid      (out_rd_valid),
    .fifo_data       (out_rd_data),
    .fifo_ready      (out_rd_ready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
