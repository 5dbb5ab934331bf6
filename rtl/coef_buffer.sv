// ----------------------------------------------------------------------------
// coef_buffer.sv - lane coefficient buffer SRAM with encoder-first arbiter
// ----------------------------------------------------------------------------

module coef_buffer (
  input  logic        clk,
  input  logic        rst,

  // Encoder read, always granted
  input  logic        enc_req,
  input  logic [7:0]  enc_addr,
  output logic        enc_rvalid,

  // Lane port
  input  logic        lane_req,
  input  logic        lane_we,
  input  logic [7:0]  lane_addr,
  input  logic [63:0] lane_wdata,
  output logic        lane_gnt,
  output logic        lane_rvalid,

  output logic [63:0] rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        enc_issued;
  logic        lane_issued;

  assign lane_gnt = lane_req && !enc_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce      <= 1'b0;
      ram_we      <= 1'b0;
      enc_issued  <= 1'b0;
      lane_issued <= 1'b0;
      enc_rvalid  <= 1'b0;
      lane_rvalid <= 1'b0;
    end else begin
      ram_ce      <= enc_req || lane_req;
      ram_we      <= !enc_req && lane_req && lane_we;
      enc_issued  <= enc_req;
      lane_issued <= lane_gnt && !lane_we;
      enc_rvalid  <= enc_issued;
      lane_rvalid <= lane_issued;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr  <= enc_req ? enc_addr : lane_addr;
    ram_wdata <= lane_wdata;
  end

  sram_256x64 u_coef_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata)
  );

endmodule
