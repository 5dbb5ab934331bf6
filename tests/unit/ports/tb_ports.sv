// ----------------------------------------------------------------------------
// tb_ports.sv - stream ports, FIFOs and resets in mid-traffic
// ----------------------------------------------------------------------------

module tb_ports;

  localparam int RESETS = 60;

  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n    = 1'b1;
  logic        fabric_rst_n  = 1'b1;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready = 1'b0;

  int          core_half_ps   = 556;
  int          fabric_half_ps = 833;
  int          errors = 0;
  int          valid_percent = 100;
  int          ready_percent = 100;

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ps: %s", $time, message);
    errors++;
    if (errors > 20) begin
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    core_clk = 1'b0;
    forever #(core_half_ps) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("fabric_half_ps=%d", fabric_half_ps));
    fabric_clk = 1'b0;
    #211;
    forever #(fabric_half_ps) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Ports, FIFOs and a core loopback
  // ==========================================================================

  logic        fabric_port_rst;
  logic        fabric_dp_rst;
  logic        ports_open;
  logic        core_fifo_rst;
  logic        core_dp_rst;
  logic        in_wr_valid;
  logic [64:0] in_wr_data;
  logic        in_wr_ready;
  logic        in_rd_valid;
  logic [64:0] in_rd_data;
  logic        in_rd_ready;
  logic        out_wr_valid;
  logic [65:0] out_wr_data;
  logic        out_wr_ready;
  logic        out_rd_valid;
  logic [65:0] out_rd_data;
  logic        out_rd_ready;

  reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (1'b0),
    .fabric_port_rst (fabric_port_rst),
    .fabric_dp_rst   (fabric_dp_rst),
    .ports_open      (ports_open),
    .core_fifo_rst   (core_fifo_rst),
    .core_dp_rst     (core_dp_rst)
  );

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
    .WIDTH (65)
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
    .scan_en  (1'b0)
  );

  // One register stage that stalls at random, reset by core_dp_rst
  logic        loop_valid;
  logic [64:0] loop_beat;
  logic        loop_stall;

  assign in_rd_ready  = !core_dp_rst && (!loop_valid || (out_wr_ready && !loop_stall));
  assign out_wr_valid = loop_valid && !loop_stall;
  assign out_wr_data  = {1'b0, loop_beat};

  always @(negedge core_clk) begin
    loop_stall = $urandom_range(3) == 0;
  end

  always @(posedge core_clk) begin
    if (core_dp_rst) begin
      loop_valid <= 1'b0;
    end else if (in_rd_valid && in_rd_ready) begin
      loop_valid <= 1'b1;
      loop_beat  <= in_rd_data;
    end else if (out_wr_valid && out_wr_ready) begin
      loop_valid <= 1'b0;
    end
  end

  async_fifo #(
    .WIDTH (66)
  ) u_output_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_fifo_rst),
    .wr_valid (out_wr_valid),
    .wr_data  (out_wr_data),
    .wr_ready (out_wr_ready),
    .rd_clk   (fabric_clk),
    .rd_rst   (fabric_dp_rst || !ports_open),
    .rd_valid (out_rd_valid),
    .rd_data  (out_rd_data),
    .rd_ready (out_rd_ready),
    .scan_en  (1'b0)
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

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Fabric edges since the last reset assertion, and whether the ports have
  // been seen closed and open again since then
  int  core_reset_edges = 1000;
  bit  core_window      = 1'b0;
  bit  fabric_window    = 1'b0;
  bit  seen_closed      = 1'b0;
  int  core_resets      = 0;
  int  fabric_resets    = 0;

  always @(negedge core_rst_n) begin
    core_reset_edges = 0;
    core_window      = 1'b1;
    seen_closed      = 1'b0;
    core_resets++;
  end

  always @(negedge fabric_rst_n) begin
    fabric_window = 1'b1;
    seen_closed   = 1'b0;
    fabric_resets++;
  end

  always @(posedge fabric_clk) begin
    core_reset_edges++;
    if (!ports_open) begin
      seen_closed = 1'b1;
    end else if (seen_closed && core_rst_n && fabric_rst_n) begin
      core_window   = 1'b0;
      fabric_window = 1'b0;
    end
  end

  // ==========================================================================
  // DMA model
  // ==========================================================================

  int  next_packet = 1;
  int  beat_index;
  int  packet_length;
  logic accepted;

  always @(posedge fabric_clk) begin
    accepted <= s_axis_tvalid && s_axis_tready;
  end

  // The DMA is reset with fabric_rst_n, however short the pulse, and then
  // presents the first beat of a new packet, which the block must ignore
  // until the port opens
  bit  dma_reset_request = 1'b0;

  always @(negedge fabric_rst_n) begin
    dma_reset_request = 1'b1;
  end

  task automatic present_beat();
    s_axis_tdata = {next_packet[15:0], beat_index[7:0], packet_length[7:0], $urandom};
    s_axis_tlast = beat_index == packet_length - 1;
  endtask

  task automatic new_packet();
    beat_index    = 0;
    packet_length = $urandom_range(1, 9);
    next_packet++;
  endtask

  initial begin
    beat_index    = 0;
    packet_length = 0;
    forever begin
      @(negedge fabric_clk);
      if (dma_reset_request) begin
        dma_reset_request = 1'b0;
        new_packet();
        s_axis_tvalid = 1'b1;
        present_beat();
      end else if (fabric_rst_n && (accepted || !s_axis_tvalid)) begin
        if (accepted) begin
          beat_index++;
        end
        if (beat_index >= packet_length) begin
          new_packet();
        end
        s_axis_tvalid = int'($urandom_range(99)) < valid_percent;
        present_beat();
      end
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  bit  started   [int];
  bit  delivered [int];
  bit  may_lose  [int];

  logic        last_valid;
  logic        last_ready;
  logic [65:0] last_beat;
  logic        last_in_reset;
  logic        last_closing;
  logic        in_reset;
  logic        closing;

  // Any part of the datapath in reset, seen from the fabric side, and the
  // closing window of five fabric edges that a core reset starts
  assign in_reset = core_dp_rst || core_fifo_rst || fabric_dp_rst || fabric_port_rst;
  assign closing  = core_window && core_reset_edges <= 5;

  always @(posedge fabric_clk) begin
    last_valid    <= m_axis_tvalid;
    last_ready    <= m_axis_tready;
    last_beat     <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    last_in_reset <= in_reset;
    last_closing  <= closing;
  end

  always @(posedge fabric_clk) begin
    // Input handshakes
    if (s_axis_tvalid && s_axis_tready) begin
      if (!fabric_rst_n || fabric_window) begin
        fail("s_axis beat accepted during a fabric reset");
      end
      if (core_window && core_reset_edges > 5) begin
        fail($sformatf("s_axis beat accepted at fabric edge %0d of a core reset", core_reset_edges));
      end
      if (in_reset && !closing) begin
        fail("s_axis beat accepted with the datapath in reset");
      end
      if (s_axis_tdata[47:40] == 8'd0) begin
        started[int'(s_axis_tdata[63:48])] = 1'b1;
      end
    end

    // Output presentation
    if (fabric_rst_n && !fabric_port_rst) begin
      if (last_valid && !last_ready &&
          (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != last_beat)) begin
        fail("m_axis beat withdrawn or changed before acceptance");
      end
      if (m_axis_tvalid && (!last_valid || last_ready) && !m_axis_tuser) begin
        if (fabric_window) begin
          fail("m_axis beat presented during a fabric reset");
        end
        if (core_window && core_reset_edges > 6) begin
          fail($sformatf("new m_axis beat seen at fabric edge %0d of a core reset", core_reset_edges));
        end
        if (last_in_reset && !last_closing) begin
          fail("new m_axis beat loaded with the datapath in reset");
        end
      end
    end

    // Any packet not delivered by a reset may be lost
    if (core_window || fabric_window) begin
      foreach (started[packet]) begin
        if (!delivered.exists(packet)) begin
          may_lose[packet] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Packer model
  // ==========================================================================

  int  sink_packet = 0;
  int  sink_index  = 0;
  int  last_packet = 0;
  int  aborts      = 0;

  initial begin
    forever begin
      @(negedge fabric_clk);
      m_axis_tready = int'($urandom_range(99)) < ready_percent;
    end
  end

  // The packer is reset with fabric_rst_n as well
  always @(negedge fabric_rst_n) begin
    sink_packet = 0;
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      sink_packet = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tuser) begin
        aborts++;
        if (m_axis_tdata != '0 || !m_axis_tlast) begin
          fail("abort beat not tdata 0 with tlast");
        end
        if (sink_packet == 0) begin
          fail("abort beat with no record open");
        end
        if (!core_window && core_reset_edges > 200) begin
          fail("abort beat with no core reset");
        end
        sink_packet = 0;
      end else begin
        automatic int packet = int'(m_axis_tdata[63:48]);
        automatic int index  = int'(m_axis_tdata[47:40]);
        automatic int length = int'(m_axis_tdata[39:32]);

        if (sink_packet == 0) begin
          if (index != 0) begin
            fail($sformatf("record of packet %0d starts at beat %0d", packet, index));
          end
          if (packet <= last_packet) begin
            fail($sformatf("packet %0d after packet %0d", packet, last_packet));
          end
          sink_packet = packet;
          last_packet = packet;
        end else if (packet != sink_packet || index != sink_index + 1) begin
          fail($sformatf("beat %0d of packet %0d inside the record of packet %0d", index, packet, sink_packet));
        end
        if (m_axis_tlast != (index == length - 1)) begin
          fail($sformatf("tlast wrong on beat %0d of packet %0d", index, packet));
        end
        sink_index = index;
        if (m_axis_tlast) begin
          delivered[packet] = 1'b1;
          sink_packet       = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_open();
    for (int i = 0; i < 200 && (core_window || fabric_window); i++) begin
      @(posedge fabric_clk);
    end
    if (core_window || fabric_window) begin
      fail("ports never reopened");
    end
  endtask

  initial begin
    int kind;
    int width;

    // Power-up
    #1;
    $display("core period %0d ps, fabric period %0d ps", 2 * core_half_ps, 2 * fabric_half_ps);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #15000;
    fabric_rst_n = 1'b1;
    #2000;
    core_rst_n = 1'b1;
    wait_open();

    valid_percent = 90;
    ready_percent = 80;
    run_fabric(400);

    // Resets in mid-traffic, with back-pressure up to a long stall
    for (int i = 0; i < RESETS; i++) begin
      valid_percent = $urandom_range(50, 100);
      ready_percent = (i % 4 == 0) ? 0 : $urandom_range(30, 100);
      run_fabric($urandom_range(5, 60));
      #($urandom_range(1, 2 * fabric_half_ps));
      kind  = i % 5;
      width = (i % 3 == 0) ? 200 : $urandom_range(1000, 20000);
      case (kind)
        0, 1, 2: begin
          core_rst_n = 1'b0;
          #(width);
          core_rst_n = 1'b1;
        end
        3: begin
          fabric_rst_n = 1'b0;
          #(width);
          fabric_rst_n = 1'b1;
        end
        default: begin
          core_rst_n = 1'b0;
          #(width);
          fabric_rst_n = 1'b0;
          #(width);
          core_rst_n = 1'b1;
          #(width);
          fabric_rst_n = 1'b1;
        end
      endcase
      if (ready_percent == 0) begin
        run_fabric(20);
        ready_percent = 100;
      end
      wait_open();
      run_fabric($urandom_range(10, 80));
    end

    // Drain with no reset
    valid_percent = 100;
    ready_percent = 100;
    run_fabric(600);
    valid_percent = 0;
    run_fabric(100);

    foreach (started[packet]) begin
      if (!delivered.exists(packet) && !may_lose.exists(packet) && packet < next_packet - 1) begin
        fail($sformatf("packet %0d lost with no reset", packet));
      end
    end
    $display("%0d packets started, %0d delivered, %0d abort beats, %0d core and %0d fabric resets",
             started.num(), delivered.num(), aborts, core_resets, fabric_resets);
    if (aborts == 0) begin
      fail("no abort beat seen");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
