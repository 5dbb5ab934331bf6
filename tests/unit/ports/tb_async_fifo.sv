// ----------------------------------------------------------------------------
// tb_async_fifo.sv - async FIFO integrity, full and empty testbench
// ----------------------------------------------------------------------------

module tb_async_fifo;

  localparam int WIDTH = 66;
  localparam int DEPTH    = 8;
  localparam int CAPACITY = DEPTH + 1;          // storage and head register
  localparam int WORDS = 3000;

  logic             wr_clk;
  logic             rd_clk;
  logic             wr_rst = 1'b1;
  logic             rd_rst = 1'b1;
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready = 1'b0;

  logic             wr_taken;
  int               wr_half_ps = 555;
  int               rd_half_ps = 834;
  int               errors = 0;
  int               write_percent = 100;
  int               read_percent = 100;
  logic [WIDTH-1:0] expected [$];

  async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_ready (rd_ready),
    .scan_en  (1'b0)
  );

  initial begin
    void'($value$plusargs("wr_half_ps=%d", wr_half_ps));
    wr_clk = 1'b0;
    forever #(wr_half_ps) wr_clk = ~wr_clk;
  end

  initial begin
    void'($value$plusargs("rd_half_ps=%d", rd_half_ps));
    rd_clk = 1'b0;
    forever #(rd_half_ps) rd_clk = ~rd_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ps: %s", $time, message);
    errors++;
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'({$urandom, $urandom, $urandom});
  endfunction

  // Scoreboard on every read handshake
  always @(posedge rd_clk) begin
    if (!rd_rst && rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        fail("read from an empty FIFO");
      end else begin
        if (rd_data !== expected[0]) begin
          fail($sformatf("data %h, expected %h", rd_data, expected[0]));
        end
        void'(expected.pop_front());
      end
    end
  end

  always @(posedge wr_clk) begin
    if (!wr_rst && wr_valid && wr_ready) begin
      expected.push_back(wr_data);
    end
  end

  // Never more words than the capacity
  always @(posedge wr_clk) begin
    if (expected.size() > CAPACITY) begin
      fail($sformatf("%0d entries held", expected.size()));
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Stimulus changes on falling edges only, so no process races the DUT
  always @(posedge wr_clk) begin
    wr_taken <= !wr_rst && wr_valid && wr_ready;
  end

  initial begin
    forever begin
      @(negedge wr_clk);
      if (wr_taken || !wr_valid) begin
        wr_valid = int'($urandom_range(99)) < write_percent;
        wr_data  = random_word();
      end
    end
  end

  initial begin
    forever begin
      @(negedge rd_clk);
      rd_ready = int'($urandom_range(99)) < read_percent;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic reset_both();
    write_percent = 0;
    read_percent  = 0;
    @(negedge wr_clk);
    wr_rst   = 1'b1;
    wr_valid = 1'b0;
    repeat (3) @(negedge wr_clk);
    rd_rst = 1'b1;
    expected.delete();
    repeat (3) @(negedge rd_clk);
    wr_rst = 1'b0;
    @(negedge rd_clk);
    rd_rst = 1'b0;
    repeat (4) @(posedge rd_clk);
    repeat (4) @(posedge wr_clk);
  endtask

  task automatic wait_words(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge wr_clk iff (wr_valid && wr_ready));
    end
  endtask

  task automatic drain();
    write_percent = 0;
    read_percent  = 100;
    repeat (20) @(posedge rd_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words left after drain", expected.size()));
    end
    if (rd_valid) begin
      fail("rd_valid with the FIFO empty");
    end
  endtask

  initial begin
    #1;
    $display("write period %0d ps, read period %0d ps", 2 * wr_half_ps, 2 * rd_half_ps);

    reset_both();

    // Empty after reset
    if (rd_valid || !wr_ready) begin
      fail("not empty after reset");
    end

    // Full: reader stopped, writer pushes until refused
    write_percent = 100;
    read_percent  = 0;
    repeat (40) @(posedge wr_clk);
    if (wr_ready) begin
      fail("wr_ready still high with the reader stopped");
    end
    if (expected.size() != CAPACITY) begin
      fail($sformatf("full after %0d words, expected %0d", expected.size(), CAPACITY));
    end
    if (!rd_valid) begin
      fail("rd_valid low with the FIFO full");
    end

    // Fall-through: head word visible without a read
    if (rd_data !== expected[0]) begin
      fail("head word not presented before the read");
    end

    drain();

    // One word: visible within four read edges of its write synchronizing
    write_percent = 0;
    read_percent  = 0;
    repeat (2) @(posedge rd_clk);
    @(negedge wr_clk);
    wr_valid = 1'b1;
    wr_data  = random_word();
    @(negedge wr_clk);
    wr_valid = 1'b0;
    repeat (5) @(posedge rd_clk);
    if (!rd_valid) begin
      fail("single word not visible after five read edges");
    end
    drain();

    // Random traffic at several fill levels
    for (int phase = 0; phase < 3; phase++) begin
      write_percent = (phase == 0) ? 100 : 30 + 30 * phase;
      read_percent  = (phase == 0) ? 50 : 100 - 20 * phase;
      wait_words(WORDS / 3);
    end
    drain();

    // Reset with words held, write side first as in the design
    write_percent = 100;
    read_percent  = 0;
    repeat (20) @(posedge wr_clk);
    reset_both();
    if (rd_valid || !wr_ready) begin
      fail("not empty after reset with words held");
    end
    write_percent = 70;
    read_percent  = 70;
    wait_words(200);
    drain();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
