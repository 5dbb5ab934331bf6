// ----------------------------------------------------------------------------
// async_fifo.sv - dual-clock FIFO with Gray pointers, registered head
// ----------------------------------------------------------------------------

module async_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8                  // power of two
) (
  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,

  // Test
  input  logic             scan_en
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [PTR_WIDTH-1:0] wr_binary;
  logic [PTR_WIDTH-1:0] wr_gray;
  logic [PTR_WIDTH-1:0] wr_binary_inc;
  logic [PTR_WIDTH-1:0] wr_gray_inc;
  logic [PTR_WIDTH-1:0] rd_gray_synced;
  logic [PTR_WIDTH-1:0] full_gray;
  logic                 full;
  logic                 write;

  logic [PTR_WIDTH-1:0] rd_binary;
  logic [PTR_WIDTH-1:0] rd_gray;
  logic [PTR_WIDTH-1:0] rd_binary_inc;
  logic [PTR_WIDTH-1:0] rd_gray_inc;
  logic [PTR_WIDTH-1:0] wr_gray_synced;
  logic                 stored;
  logic                 head_free;
  logic                 move;
  logic                 head_clk;
  logic [WIDTH-1:0]     head_data;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign wr_ready = ~full;
  assign write    = wr_valid & ~full;

  // Both outcomes are formed from registers, so wr_valid only selects
  assign wr_binary_inc = wr_binary + 1'b1;
  assign wr_gray_inc   = wr_binary_inc ^ (wr_binary_inc >> 1);

  // Full when the write pointer is one lap ahead of the read pointer
  assign full_gray = {~rd_gray_synced[PTR_WIDTH-1 -: 2], rd_gray_synced[PTR_WIDTH-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      full      <= 1'b0;
    end else if (write) begin
      wr_binary <= wr_binary_inc;
      wr_gray   <= wr_gray_inc;
      full      <= wr_gray_inc == full_gray;
    end else begin
      full      <= wr_gray == full_gray;
    end
  end

  // Storage entries. Their gates are held open in reset like every other gate of
  // the block, although the words themselves carry no reset.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      ((write && (wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(e))) || wr_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= wr_data;
    end

    assign storage[e] = entry_word;
  end

  cdc_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_synced)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The head register holds the oldest word, so rd_data comes from a flop and
  // the consumer gets the whole cycle. A word leaves the storage, and its slot
  // is handed back to the writer, when it moves into the head register.
  assign stored    = rd_gray != wr_gray_synced;
  assign head_free = ~rd_valid | rd_ready;
  assign move      = stored & head_free;

  assign rd_binary_inc = rd_binary + 1'b1;
  assign rd_gray_inc   = rd_binary_inc ^ (rd_binary_inc >> 1);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
    end else begin
      if (move) begin
        rd_binary <= rd_binary_inc;
        rd_gray   <= rd_gray_inc;
      end
      if (head_free) begin
        rd_valid <= stored;
      end
    end
  end

  // A word is read only after its write pointer has passed the synchronizer
  clock_gate u_head_gate (
    .clk         (rd_clk),
    .enable      (move || rd_rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= storage[rd_binary[ADDR_WIDTH-1:0]];
  end

  assign rd_data = head_data;

  cdc_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_wr_gray_sync (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_synced)
  );

endmodule
