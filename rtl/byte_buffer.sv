// ----------------------------------------------------------------------------
// byte_buffer.sv - lane byte buffer SRAM with fixed-priority arbiter
// ----------------------------------------------------------------------------

module byte_buffer (
  input  logic        clk,
  input  logic        rst,

  // Encoder write, always granted
  input  logic        enc_valid,
  input  logic [7:0]  enc_addr,
  input  logic [63:0] enc_data,

  // MQ decoder read
  input  logic        mq_req,
  input  logic [7:0]  mq_addr,
  output logic        mq_gnt,
  output logic        mq_rvalid,

  // Ingest write
  input  logic        in_valid,
  input  logic [7:0]  in_addr,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // Assembler read
  input  logic        asm_req,
  input  logic [7:0]  asm_addr,
  output logic        asm_gnt,
  output logic        asm_rvalid,

  output logic [63:0] rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [7:0]  grant_addr;
  logic [63:0] grant_data;
  logic        mq_issued;
  logic        asm_issued;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  assign mq_gnt   = mq_req && !enc_valid;
  assign in_ready = in_valid && !enc_valid && !mq_req;
  assign asm_gnt  = asm_req && !enc_valid && !mq_req && !in_valid;

  always_comb begin
    if (enc_valid) begin
      grant_addr = enc_addr;
      grant_data = enc_data;
    end else if (mq_req) begin
      grant_addr = mq_addr;
      grant_data = in_data;
    end else if (in_valid) begin
      grant_addr = in_addr;
      grant_data = in_data;
    end else begin
      grant_addr = asm_addr;
      grant_data = in_data;
    end
  end

  // ==========================================================================
  // Macro port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce     <= 1'b0;
      ram_we     <= 1'b0;
      mq_issued  <= 1'b0;
      asm_issued <= 1'b0;
      mq_rvalid  <= 1'b0;
      asm_rvalid <= 1'b0;
    end else begin
      ram_ce     <= enc_valid || mq_req || in_valid || asm_req;
      ram_we     <= enc_valid || (!mq_req && in_valid);
      mq_issued  <= mq_gnt;
      asm_issued <= asm_gnt;
      mq_rvalid  <= mq_issued;
      asm_rvalid <= asm_issued;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr  <= grant_addr;
    ram_wdata <= grant_data;
  end

  sram_256x64 u_byte_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata)
  );

endmodule
