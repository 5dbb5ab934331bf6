// ----------------------------------------------------------------------------
// tb_axis_tx.sv - output port stability and abort beat testbench
// ----------------------------------------------------------------------------

module tb_axis_tx;

  localparam int HALF_PS = 833;
  localparam int DEPTH   = 8;

  logic        clk;
  logic        fabric_port_rst = 1'b1;
  logic        fabric_dp_rst   = 1'b1;
  logic        ports_open      = 1'b0;
  logic        fifo_valid      = 1'b0;
  logic [65:0] fifo_data       = '0;
  logic        fifo_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready   = 1'b0;

  int          errors = 0;
  int          ready_percent = 100;
  int          produce_percent = 100;
  bit          producer_held = 1'b1;
  bit          stale_entries = 1'b0;
  int          resets = 0;

  axis_tx dut (
    .clk             (clk),
    .fabric_port_rst (fabric_port_rst),
    .fabric_dp_rst   (fabric_dp_rst),
    .ports_open      (ports_open),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_ready      (fifo_ready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready)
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

  // Beat: [63:48] record, [47:40] index, [39:32] length, [31:0] random
  function automatic logic [65:0] make_beat(input int record, input int index, input int length);
    return {1'b0, index == length - 1, record[15:0], index[7:0], length[7:0], $urandom};
  endfunction

  // ==========================================================================
  // Assembler and FIFO model
  // ==========================================================================

  logic [65:0] queue [$];
  int          next_record = 1;
  int          record_index = 0;
  int          record_length = 0;
  logic        popped;

  always @(posedge clk) begin
    popped <= fifo_valid && fifo_ready;
  end

  // Stale entries stand for a FIFO read side out of reset before its write side
  initial begin
    forever begin
      @(negedge clk);
      if (popped && queue.size() > 0) begin
        void'(queue.pop_front());
      end
      if (fabric_dp_rst) begin
        queue.delete();
        record_index  = 0;
        record_length = 0;
      end else if (!producer_held && queue.size() < DEPTH &&
                   int'($urandom_range(99)) < produce_percent) begin
        if (record_index == record_length) begin
          record_index  = 0;
          record_length = $urandom_range(2, 7);
          next_record++;
        end
        queue.push_back(make_beat(next_record, record_index, record_length));
        record_index++;
      end
      if (stale_entries) begin
        fifo_valid = 1'b1;
        fifo_data  = {2'b00, 64'hdead_beef_dead_beef};
      end else begin
        fifo_valid = queue.size() > 0;
        fifo_data  = (queue.size() > 0) ? queue[0] : '0;
      end
    end
  end

  // ==========================================================================
  // Packer model and checks
  // ==========================================================================

  logic        last_valid;
  logic        last_ready;
  logic [65:0] last_beat;
  logic        open_before;
  int          sink_record = 0;
  int          sink_index  = 0;
  int          aborts      = 0;
  int          records     = 0;

  initial begin
    forever begin
      @(negedge clk);
      m_axis_tready = int'($urandom_range(99)) < ready_percent;
    end
  end

  always @(posedge clk) begin
    open_before <= ports_open;
    last_valid  <= m_axis_tvalid;
    last_ready  <= m_axis_tready;
    last_beat   <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  // A presented beat holds until accepted
  always @(posedge clk) begin
    if (!fabric_port_rst && last_valid && !last_ready) begin
      if (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != last_beat) begin
        fail("presented beat withdrawn or changed before acceptance");
      end
    end
    if (!fabric_port_rst && m_axis_tvalid && (!last_valid || last_ready) && !m_axis_tuser && !open_before) begin
      fail("new beat presented with the port closed");
    end
  end

  // Record framing on every handshake
  always @(posedge clk) begin
    if (fabric_port_rst) begin
      sink_record = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tuser) begin
        aborts++;
        if (m_axis_tdata != '0 || !m_axis_tlast) begin
          fail("abort beat not tdata 0 with tlast");
        end
        if (sink_record == 0) begin
          fail("abort beat with no record open");
        end
        if (aborts > resets) begin
          fail("more abort beats than resets");
        end
        sink_record = 0;
      end else begin
        automatic int record = int'(m_axis_tdata[63:48]);
        automatic int index  = int'(m_axis_tdata[47:40]);
        automatic int length = int'(m_axis_tdata[39:32]);

        if (sink_record == 0) begin
          if (index != 0) begin
            fail($sformatf("record %0d starts at beat %0d", record, index));
          end
          sink_record = record;
        end else if (record != sink_record || index != sink_index + 1) begin
          fail($sformatf("beat %0d of record %0d inside open record %0d", index, record, sink_record));
        end
        if (m_axis_tlast != (index == length - 1)) begin
          fail($sformatf("tlast wrong on beat %0d of record %0d", index, record));
        end
        sink_index = index;
        if (m_axis_tlast) begin
          records++;
          sink_record = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Reset emulation
  // ==========================================================================

  int          record_at_reset;

  task automatic datapath_reset(input int length, input bit stale);
    resets++;
    @(negedge clk);
    producer_held   = 1'b1;
    record_at_reset = next_record;
    ports_open      = 1'b0;
    @(negedge clk);
    fabric_dp_rst = 1'b1;
    repeat (length) @(negedge clk);
    fabric_dp_rst = 1'b0;
    stale_entries = stale;
    repeat (4) @(negedge clk);
    stale_entries = 1'b0;
    @(negedge clk);
    ports_open    = 1'b1;
    producer_held = 1'b0;
  endtask

  // With the packer ready again, no record from before the reset stays open
  task automatic expect_closed(input string label);
    ready_percent = 100;
    run_cycles(12);
    if (sink_record != 0 && sink_record <= record_at_reset) begin
      fail($sformatf("%s: record %0d left open after the reset", label, sink_record));
    end
  endtask

  task automatic port_reset();
    @(negedge clk);
    #100;
    fabric_port_rst = 1'b1;
    #1;
    if (m_axis_tvalid) begin
      fail("m_axis_tvalid high during fabric_port_rst");
    end
    producer_held = 1'b1;
    @(negedge clk);
    fabric_dp_rst = 1'b1;
    ports_open    = 1'b0;
    repeat (3) @(negedge clk);
    fabric_port_rst = 1'b0;
    repeat (3) @(negedge clk);
    fabric_dp_rst = 1'b0;
    repeat (4) @(negedge clk);
    ports_open    = 1'b1;
    ready_percent = 100;
    producer_held = 1'b0;
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Stop the packer with a beat of the wanted kind presented
  task automatic hold_presented(input bit want_last);
    for (int tries = 0; tries < 200; tries++) begin
      ready_percent = 0;
      run_cycles(2);
      if (m_axis_tvalid && !m_axis_tuser && m_axis_tlast == want_last &&
          (want_last || m_axis_tdata[47:40] != 0)) begin
        return;
      end
      ready_percent = 100;
      run_cycles(1);
    end
    fail("wanted beat never presented");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int aborts_before;

    repeat (4) @(negedge clk);
    fabric_port_rst = 1'b0;
    repeat (3) @(negedge clk);
    fabric_dp_rst = 1'b0;
    repeat (3) @(negedge clk);
    ports_open    = 1'b1;
    producer_held = 1'b0;

    // Full rate
    run_cycles(300);
    if (records < 50) begin
      fail($sformatf("%0d records in 300 cycles at full rate", records));
    end

    // Random back-pressure
    ready_percent   = 50;
    produce_percent = 70;
    run_cycles(2000);

    // Long back-pressure on a mid-record beat across the reset and the reopen
    for (int i = 0; i < 6; i++) begin
      hold_presented(1'b0);
      aborts_before = aborts;
      run_cycles(30);
      datapath_reset(2 + i, i % 2 == 1);
      run_cycles(2 * i);
      expect_closed("mid-record beat held");
      if (aborts != aborts_before + 1) begin
        fail("no abort beat after a held mid-record beat");
      end
      run_cycles(40);
    end

    // Trailer presented at the reset: no abort
    for (int i = 0; i < 4; i++) begin
      hold_presented(1'b1);
      aborts_before = aborts;
      datapath_reset(4, 1'b1);
      run_cycles(i);
      expect_closed("trailer held");
      if (aborts != aborts_before) begin
        fail("abort beat after a closed record");
      end
      run_cycles(40);
    end

    // Record open with no beat presented
    for (int i = 0; i < 4; i++) begin
      produce_percent = 100;
      ready_percent   = 100;
      wait (record_index > 1 && record_index < record_length);
      produce_percent = 0;
      run_cycles(20);
      if (m_axis_tvalid || sink_record == 0) begin
        fail("record not open and idle before the reset");
      end
      aborts_before = aborts;
      datapath_reset(3, 1'b0);
      expect_closed("idle open record");
      if (aborts != aborts_before + 1) begin
        fail("no abort beat for an idle open record");
      end
      produce_percent = 70;
      run_cycles(40);
    end

    // Resets at random points
    for (int i = 0; i < 40; i++) begin
      ready_percent   = $urandom_range(10, 90);
      produce_percent = $urandom_range(10, 90);
      run_cycles($urandom_range(2, 40));
      datapath_reset($urandom_range(1, 6), 1'($urandom_range(1)));
      expect_closed("random reset");
      run_cycles($urandom_range(5, 40));
    end

    // Fabric resets in mid-record
    for (int i = 0; i < 10; i++) begin
      ready_percent = 40;
      run_cycles($urandom_range(5, 40));
      port_reset();
      run_cycles(20);
    end

    ready_percent   = 100;
    produce_percent = 100;
    run_cycles(200);
    $display("%0d records, %0d abort beats, %0d resets", records, aborts, resets);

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
