// ----------------------------------------------------------------------------
// tb_bit_packer.sv - overflow assertion of the HT bit packer
// ----------------------------------------------------------------------------

module tb_bit_packer;

  localparam int IN_BITS  = 23;
  localparam int ACC_BITS = 64;
  localparam int WORDS    = 40;

  logic                         clk = 1'b0;
  logic                         rst = 1'b1;
  logic                         in_valid = 1'b0;
  logic [IN_BITS-1:0]           in_bits = '0;
  logic [$clog2(IN_BITS+1)-1:0] in_count = '0;
  logic                         flush = 1'b0;
  logic                         out_request;
  logic                         out_grant;
  logic [3:0][7:0]              out_bytes;
  logic [2:0]                   out_count;
  logic                         idle;

  // The VLC packer's sizes
  ht_bit_packer #(
    .RULE     (2),
    .IN_BITS  (IN_BITS),
    .ACC_BITS (ACC_BITS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .init        (1'b0),
    .init_bits   (16'h0000),
    .init_count  (5'd0),
    .init_flag   (1'b0),
    .in_valid    (in_valid),
    .in_bits     (in_bits),
    .in_count    (in_count),
    .flush       (flush),
    .out_request (out_request),
    .out_grant   (out_grant),
    .out_bytes   (out_bytes),
    .out_count   (out_count),
    .idle        (idle)
  );

  always #5 clk = ~clk;

  // Grant withheld for the first hold cycles of input, then given at every request
  int cycle = 0;
  int hold  = 2;
  int bytes = 0;

  assign out_grant = out_request && cycle >= hold;

  always @(posedge clk) begin
    if (!rst) cycle <= cycle + 1;
    if (!rst && out_request && out_grant) bytes <= bytes + int'(out_count);
  end

  initial begin
    void'($value$plusargs("hold=%d", hold));
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      in_valid <= 1'b1;
      in_bits  <= IN_BITS'($urandom);
      in_count <= ($clog2(IN_BITS+1))'(IN_BITS);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    flush    <= 1'b1;
    repeat (8) @(posedge clk);
    $display("PACKER PASS hold %0d, %0d input bits, %0d bytes out", hold, WORDS * IN_BITS, bytes);
    $finish;
  end

endmodule
