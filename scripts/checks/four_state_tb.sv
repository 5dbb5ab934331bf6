// ----------------------------------------------------------------------------
// four_state_tb.sv - power-up, reset and first records in four states
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_HALF_PS   = 555;
  localparam int FABRIC_HALF_PS = 833;
  localparam int RESET_CYCLES   = 16;
  localparam int ACTED_CYCLES   = 8;
  localparam int IDLE_CYCLES    = 200;
  localparam int DRAIN_CYCLES   = 6000;
  localparam int MAX_BEATS      = 4096;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b1;
  logic [15:0] scan_out;

  rizhao_htx dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always #(FABRIC_HALF_PS) fabric_clk = ~fabric_clk;

  // ==========================================================================
  // Control outputs at every sampled edge
  // ==========================================================================

  logic checking = 1'b0;
  int   edges    = 0;
  int   unknown  = 0;
  int   accepted = 0;
  int   records  = 0;

  // Outputs are sampled at the falling edge, half a cycle after the launching edge.
  always @(negedge fabric_clk) begin
    if (checking) begin
      edges++;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) begin
          $display("UNKNOWN at %0t ps: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
        end
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
      records++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [64:0] beats [MAX_BEATS];
  string       packet_file;
  int          file;
  int          length;
  int          blocks_wanted;
  int          blocks;
  bit          packet_start;

  // The configuration packets and the first code-block packets of the file, each block giving one record
  initial begin
    if (!$value$plusargs("packet=%s", packet_file)) begin
      $display("FOUR_STATE ERROR no +packet file");
      $finish;
    end
    if (!$value$plusargs("blocks=%d", blocks_wanted)) blocks_wanted = 4;
    file = $fopen(packet_file, "r");
    if (file == 0) begin
      $display("FOUR_STATE ERROR cannot open %s", packet_file);
      $finish;
    end
    length       = 0;
    blocks       = 0;
    packet_start = 1'b1;
    while (blocks < blocks_wanted && length < MAX_BEATS && $fscanf(file, "%h", beats[length]) == 1) begin
      if (packet_start && beats[length][7:0] == 8'h02) blocks++;
      packet_start = beats[length][64];
      length++;
    end
    while (!packet_start && length < MAX_BEATS && $fscanf(file, "%h", beats[length]) == 1) begin
      packet_start = beats[length][64];
      length++;
    end
    $fclose(file);
    if (length == 0 || !packet_start) begin
      $display("FOUR_STATE ERROR no packet end in %s", packet_file);
      $finish;
    end

    // Resets stay unknown briefly at power-up, so that their assertion is an edge.
    #200;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (ACTED_CYCLES) @(posedge fabric_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge fabric_clk);
    #100;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge fabric_clk);

    for (int beat = 0; beat < length; beat++) begin
      #100;
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beats[beat][63:0];
      s_axis_tlast  = beats[beat][64];
      do begin
        @(posedge fabric_clk);
      end while (s_axis_tready !== 1'b1 && edges < IDLE_CYCLES + DRAIN_CYCLES);
      if (s_axis_tready === 1'b1) begin
        accepted++;
      end
    end
    #100;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;

    for (int cycle = 0; cycle < DRAIN_CYCLES && records < blocks; cycle++) @(posedge fabric_clk);
    repeat (IDLE_CYCLES) @(posedge fabric_clk);
    $display("FOUR_STATE edges %0d unknown %0d beats %0d accepted %0d blocks %0d records %0d",
             edges, unknown, length, accepted, blocks, records);
    $finish;
  end

endmodule
