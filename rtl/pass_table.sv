// ----------------------------------------------------------------------------
// pass_table.sv - pass table SRAM with fixed-priority port arbiter
// ----------------------------------------------------------------------------

module pass_table #(
  parameter int NUM_LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  // Ingest write port
  input  logic                      pt_wr_valid,
  output logic                      pt_wr_ready,
  input  logic [6:0]                pt_wr_addr,
  input  logic [63:0]               pt_wr_data,

  // Lane read ports
  input  logic [NUM_LANES-1:0]      pt_rd_req,
  input  logic [NUM_LANES-1:0][6:0] pt_rd_addr,
  output logic [NUM_LANES-1:0]      pt_rd_gnt,
  output logic [NUM_LANES-1:0]      pt_rd_rvalid,
  output logic [63:0]               pt_rd_rdata
);

  logic [6:0]           grant_addr;
  logic                 ram_ce;
  logic                 ram_we;
  logic [6:0]           ram_addr;
  logic [63:0]          ram_wdata;
  logic [NUM_LANES-1:0] read_issued;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // The ingest write always wins, then the lanes in index order.
  assign pt_wr_ready = 1'b1;

  always_comb begin
    pt_rd_gnt  = '0;
    grant_addr = pt_wr_addr;
    if (!pt_wr_valid) begin
      for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
        if (pt_rd_req[lane]) begin
          pt_rd_gnt  = NUM_LANES'(1) << lane;
          grant_addr = pt_rd_addr[lane];
        end
      end
    end
  end

  // ==========================================================================
  // Macro port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce       <= 1'b0;
      ram_we       <= 1'b0;
      read_issued  <= '0;
      pt_rd_rvalid <= '0;
    end else begin
      ram_ce       <= pt_wr_valid | (|pt_rd_req);
      ram_we       <= pt_wr_valid;
      read_issued  <= pt_rd_gnt;
      pt_rd_rvalid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr  <= grant_addr;
    ram_wdata <= pt_wr_data;
  end

  sram_128x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (pt_rd_rdata)
  );

endmodule
