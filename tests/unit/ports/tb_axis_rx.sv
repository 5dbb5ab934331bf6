// ----------------------------------------------------------------------------
// tb_axis_rx.sv - input port framing and reset discard testbench
// ----------------------------------------------------------------------------

module tb_axis_rx;

  localparam int HALF_PS  = 833;
  localparam int PACKETS  = 1500;

  logic        clk;
  logic        fabric_port_rst = 1'b1;
  logic        fabric_dp_rst   = 1'b1;
  logic        ports_open      = 1'b0;
  logic [63:0] s_axis_tdata    = '0;
  logic        s_axis_tvalid   = 1'b0;
  logic        s_axis_tlast    = 1'b0;
  logic        s_axis_tready;
  logic        fifo_valid;
  logic [64:0] fifo_data;
  logic        fifo_ready      = 1'b0;

  int          errors = 0;
  int          valid_percent = 100;
  int          ready_percent = 100;

  axis_rx dut (
    .clk             (clk),
    .fabric_port_rst (fabric_port_rst),
    .fabric_dp_rst   (fabric_dp_rst),
    .ports_open      (ports_open),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_ready      (fifo_ready)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PS) clk = ~clk;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ps: %s", $time, message);
    errors++;
    if (errors > 20) begin
      $finish;
    end
  endtask

  // Beat: [63:48] packet, [47:40] index, [39:32] length, [31:0] random
  function automatic logic [63:0] make_beat(input int packet, input int index, input int length);
    return {packet[15:0], index[7:0], length[7:0], $urandom};
  endfunction

  // ==========================================================================
  // DMA model
  // ==========================================================================

  int  next_packet = 1;
  int  beat_index;
  int  packet_length;
  logic accepted;
  logic open_before;

  // Sampled on rising edges, stimulus on falling edges
  always @(posedge clk) begin
    accepted    <= s_axis_tvalid && s_axis_tready;
    open_before <= ports_open;
  end

  initial begin
    beat_index    = 0;
    packet_length = 0;
    forever begin
      @(negedge clk);
      if (fabric_port_rst) begin
        s_axis_tvalid = 1'b0;
        beat_index    = 0;
        packet_length = 0;
      end else if (accepted || !s_axis_tvalid) begin
        if (accepted) begin
          beat_index++;
        end
        if (beat_index == packet_length) begin
          beat_index    = 0;
          packet_length = $urandom_range(1, 6);
          next_packet++;
        end
        s_axis_tvalid = int'($urandom_range(99)) < valid_percent;
        s_axis_tdata  = make_beat(next_packet, beat_index, packet_length);
        s_axis_tlast  = beat_index == packet_length - 1;
      end
    end
  end

  // ==========================================================================
  // Expected deliveries
  // ==========================================================================

  // A packet may be lost only if a datapath reset came before its delivery
  bit  started   [int];
  bit  delivered [int];
  bit  may_lose  [int];
  int  accepts;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepts++;
      if (!open_before) begin
        fail("beat accepted with ports_open low in the previous cycle");
      end
      if (s_axis_tdata[47:40] == 8'd0) begin
        started[int'(s_axis_tdata[63:48])] = 1'b1;
      end
    end
    if (fabric_dp_rst) begin
      foreach (started[packet]) begin
        if (!delivered.exists(packet)) begin
          may_lose[packet] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // FIFO model
  // ==========================================================================

  int          current_packet = 0;
  int          current_index  = 0;
  int          last_delivered = 0;

  initial begin
    forever begin
      @(negedge clk);
      fifo_ready = int'($urandom_range(99)) < ready_percent;
    end
  end

  // The FIFO is reset with the datapath, so a partial packet disappears
  always @(posedge clk) begin
    if (fabric_dp_rst) begin
      current_packet = 0;
    end else if (fifo_valid && fifo_ready) begin
      automatic int packet = int'(fifo_data[63:48]);
      automatic int index  = int'(fifo_data[47:40]);
      automatic int length = int'(fifo_data[39:32]);
      automatic bit last   = fifo_data[64];

      if (current_packet == 0) begin
        if (index != 0) begin
          fail($sformatf("packet %0d starts at beat %0d", packet, index));
        end
        if (packet <= last_delivered) begin
          fail($sformatf("packet %0d after packet %0d", packet, last_delivered));
        end
        current_packet = packet;
      end else if (packet != current_packet || index != current_index + 1) begin
        fail($sformatf("beat %0d of packet %0d inside packet %0d", index, packet, current_packet));
      end
      if (last != (index == length - 1)) begin
        fail($sformatf("tlast wrong on beat %0d of packet %0d", index, packet));
      end
      current_index = index;
      if (last) begin
        delivered[packet] = 1'b1;
        last_delivered    = packet;
        current_packet    = 0;
      end
    end
  end

  // ==========================================================================
  // Reset emulation
  // ==========================================================================

  // Core-only reset as reset_ctrl presents it: the ports close, the datapath
  // reset follows in either order, and the ports reopen after it ends
  task automatic datapath_reset(input int length);
    @(negedge clk);
    if ($urandom_range(1) == 1) begin
      ports_open = 1'b0;
      @(negedge clk);
      fabric_dp_rst = 1'b1;
    end else begin
      fabric_dp_rst = 1'b1;
      @(negedge clk);
      ports_open = 1'b0;
    end
    repeat (length) @(negedge clk);
    fabric_dp_rst = 1'b0;
    repeat (4) @(negedge clk);
    ports_open = 1'b1;
  endtask

  task automatic port_reset();
    @(negedge clk);
    #100;
    fabric_port_rst = 1'b1;
    #1;
    if (s_axis_tready) begin
      fail("s_axis_tready high during fabric_port_rst");
    end
    @(negedge clk);
    fabric_dp_rst = 1'b1;
    ports_open    = 1'b0;
    repeat (3) @(negedge clk);
    fabric_port_rst = 1'b0;
    repeat (3) @(negedge clk);
    fabric_dp_rst = 1'b0;
    repeat (4) @(negedge clk);
    ports_open = 1'b1;
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int start_accepts;

    repeat (4) @(negedge clk);
    fabric_port_rst = 1'b0;
    repeat (3) @(negedge clk);
    fabric_dp_rst = 1'b0;
    repeat (3) @(negedge clk);
    ports_open = 1'b1;

    // Full rate with no back-pressure
    run_cycles(20);
    start_accepts = accepts;
    run_cycles(200);
    if (accepts - start_accepts < 199) begin
      fail($sformatf("%0d beats in 200 cycles at full rate", accepts - start_accepts));
    end

    // Random traffic
    valid_percent = 70;
    ready_percent = 60;
    run_cycles(1500);

    // Held beats, a held tlast among them, at each reset
    for (int i = 0; i < 40; i++) begin
      ready_percent = (i % 2 == 0) ? 0 : 50;
      valid_percent = 80;
      run_cycles($urandom_range(3, 30));
      datapath_reset($urandom_range(1, 8));
      ready_percent = 60;
      run_cycles($urandom_range(10, 60));
    end

    // A one-beat packet held in the skid register at the reset
    valid_percent = 100;
    for (int tries = 0; tries < 100; tries++) begin
      ready_percent = 0;
      run_cycles(4);
      if (dut.skid_valid && dut.skid_beat[64]) begin
        break;
      end
      ready_percent = 100;
      run_cycles(1);
    end
    if (!(dut.skid_valid && dut.skid_beat[64])) begin
      fail("no tlast beat reached the skid register");
    end
    datapath_reset(3);
    ready_percent = 100;
    run_cycles(100);

    // Fabric reset in mid-packet
    for (int i = 0; i < 10; i++) begin
      ready_percent = 50;
      run_cycles($urandom_range(5, 40));
      port_reset();
    end

    // Drain with no reset
    ready_percent = 100;
    valid_percent = 100;
    while (next_packet < PACKETS) begin
      run_cycles(1);
    end
    valid_percent = 0;
    run_cycles(50);

    foreach (started[packet]) begin
      if (!delivered.exists(packet) && !may_lose.exists(packet) && packet < next_packet - 1) begin
        fail($sformatf("packet %0d lost with no reset", packet));
      end
    end
    $display("%0d packets started, %0d delivered", started.num(), delivered.num());

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
