// ----------------------------------------------------------------------------
// tb_reset_ctrl.sv - reset sequencing testbench for both domains
// ----------------------------------------------------------------------------

module tb_reset_ctrl;

  localparam int CORE_HALF_PS   = 556;
  localparam int FABRIC_HALF_PS = 833;
  localparam int FABRIC_PS      = 2 * FABRIC_HALF_PS;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic test_mode    = 1'b0;
  logic fabric_port_rst;
  logic fabric_dp_rst;
  logic ports_open;
  logic core_fifo_rst;
  logic core_dp_rst;

  int   errors = 0;

  reset_ctrl dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (test_mode),
    .fabric_port_rst (fabric_port_rst),
    .fabric_dp_rst   (fabric_dp_rst),
    .ports_open      (ports_open),
    .core_fifo_rst   (core_fifo_rst),
    .core_dp_rst     (core_dp_rst)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PS) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #97;
    forever #(FABRIC_HALF_PS) fabric_clk = ~fabric_clk;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ps: %s", $time, message);
    errors++;
    if (errors > 20) begin
      $finish;
    end
  endtask

  // ==========================================================================
  // Edge monitors
  // ==========================================================================

  int  core_dp_rises;
  int  fabric_dp_rises;
  int  core_fifo_rises;
  int  port_rst_rises;
  int  open_falls;
  int  open_rises;
  time fabric_dp_fall_time;
  time core_fifo_fall_time;
  time core_dp_fall_time;
  time open_fall_time;
  time open_rise_time;

  int  edges_since_assert;
  int  dp_rst_edges;
  int  close_edges;

  always @(posedge fabric_clk)      edges_since_assert++;
  always @(posedge core_dp_rst)     core_dp_rises++;
  always @(posedge fabric_dp_rst) begin
    fabric_dp_rises++;
    if (dp_rst_edges < 0) begin
      dp_rst_edges = edges_since_assert;
    end
  end
  always @(posedge core_fifo_rst)   core_fifo_rises++;
  always @(posedge fabric_port_rst) port_rst_rises++;
  always @(negedge ports_open) begin
    open_falls++;
    close_edges = edges_since_assert;
    open_fall_time = $time;
  end
  always @(posedge ports_open) begin
    open_rises++;
    open_rise_time = $time;
  end
  always @(negedge fabric_dp_rst) fabric_dp_fall_time = $time;
  always @(negedge core_fifo_rst) core_fifo_fall_time = $time;
  always @(negedge core_dp_rst)   core_dp_fall_time = $time;

  // The ports open only with both datapaths out of reset
  always @(posedge ports_open) begin
    if (core_dp_rst || core_fifo_rst || fabric_dp_rst || fabric_port_rst) begin
      fail("ports opened while a datapath reset is asserted");
    end
    if ($time - core_dp_fall_time < FABRIC_PS) begin
      fail("ports opened within a fabric cycle of core_dp_rst falling");
    end
  end

  // ==========================================================================
  // Reset events
  // ==========================================================================

  typedef enum int {CORE_ONLY, FABRIC_ONLY, BOTH, CORE_TWICE} reset_kind_t;

  int  base_core_dp;
  int  base_fabric_dp;
  int  base_core_fifo;
  int  base_port_rst;
  int  base_open_falls;
  int  base_open_rises;

  task automatic snapshot();
    base_core_dp    = core_dp_rises;
    base_fabric_dp  = fabric_dp_rises;
    base_core_fifo  = core_fifo_rises;
    base_port_rst   = port_rst_rises;
    base_open_falls = open_falls;
    base_open_rises = open_rises;
  endtask

  task automatic wait_open(input string label);
    int cycles;
    cycles = 0;
    while (!ports_open && cycles < 100) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (!ports_open) begin
      fail({label, ": ports never reopened"});
    end
    repeat (8) @(posedge fabric_clk);
  endtask

  task automatic check_count(input string label, input string name, input int got, input int expected);
    if (got != expected) begin
      fail($sformatf("%s: %s rose or fell %0d times, expected %0d", label, name, got, expected));
    end
  endtask

  task automatic reset_event(input reset_kind_t kind, input int width_ps, input int offset_ps, input string label);
    time assert_time;

    wait_open(label);
    snapshot();
    @(posedge fabric_clk);
    #(offset_ps);
    assert_time        = $time;
    edges_since_assert = 0;
    dp_rst_edges       = -1;

    case (kind)
      CORE_ONLY: begin
        core_rst_n = 1'b0;
        #(width_ps);
        core_rst_n = 1'b1;
      end
      FABRIC_ONLY: begin
        fabric_rst_n = 1'b0;
        #1;
        if (!fabric_port_rst) begin
          fail({label, ": fabric_port_rst not asserted at once"});
        end
        #(width_ps);
        fabric_rst_n = 1'b1;
      end
      BOTH: begin
        core_rst_n = 1'b0;
        #(width_ps);
        fabric_rst_n = 1'b0;
        #(width_ps);
        core_rst_n = 1'b1;
        #(width_ps);
        fabric_rst_n = 1'b1;
      end
      CORE_TWICE: begin
        core_rst_n = 1'b0;
        #(width_ps);
        core_rst_n = 1'b1;
        @(negedge fabric_dp_rst);
        #(offset_ps);
        core_rst_n = 1'b0;
        #(width_ps);
        core_rst_n = 1'b1;
      end
      default: ;
    endcase

    while (ports_open && edges_since_assert < 10) begin
      @(posedge fabric_clk);
    end
    if (ports_open) begin
      fail({label, ": ports never closed"});
    end
    wait_open(label);

    // A core reset reaches fabric_dp_rst at the third fabric edge and closes
    // the ports at the fourth, which leaves one edge of the five allowed for
    // a synchronizer that resolves late
    if (kind == FABRIC_ONLY) begin
      if (close_edges != 1) begin
        fail($sformatf("%s: ports closed at fabric edge %0d", label, close_edges));
      end
    end else if (dp_rst_edges > 3 || close_edges > 4) begin
      fail($sformatf("%s: fabric_dp_rst at edge %0d, ports closed at edge %0d", label, dp_rst_edges, close_edges));
    end

    // One unbroken reset on each side
    check_count(label, "core_dp_rst", core_dp_rises - base_core_dp, 1);
    check_count(label, "ports_open fall", open_falls - base_open_falls, 1);
    check_count(label, "ports_open rise", open_rises - base_open_rises, 1);
    if (kind == CORE_TWICE) begin
      if (fabric_dp_rises - base_fabric_dp < 1 || core_fifo_rises - base_core_fifo < 1) begin
        fail({label, ": datapath resets missing"});
      end
    end else begin
      check_count(label, "fabric_dp_rst", fabric_dp_rises - base_fabric_dp, 1);
      check_count(label, "core_fifo_rst", core_fifo_rises - base_core_fifo, 1);
    end
    check_count(label, "fabric_port_rst", port_rst_rises - base_port_rst,
                (kind == FABRIC_ONLY || kind == BOTH) ? 1 : 0);

    // Release order: fabric side, core FIFO side, core datapath, ports
    if (!(fabric_dp_fall_time < core_fifo_fall_time &&
          core_fifo_fall_time < core_dp_fall_time &&
          core_dp_fall_time + FABRIC_PS < open_rise_time)) begin
      fail($sformatf("%s: release order fabric_dp %0t, core_fifo %0t, core_dp %0t, open %0t", label,
                     fabric_dp_fall_time, core_fifo_fall_time, core_dp_fall_time, open_rise_time));
    end
    if (open_fall_time < assert_time) begin
      fail({label, ": ports closed before the reset"});
    end
    $display("%s: closed at fabric edge %0d, reopened after %0t ps", label, close_edges,
             open_rise_time - assert_time);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Power-up, fabric released first
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #20000;
    if (ports_open !== 1'b0 || core_dp_rst !== 1'b1 || fabric_dp_rst !== 1'b1 || fabric_port_rst !== 1'b1) begin
      fail("reset outputs wrong during power-up reset");
    end
    fabric_rst_n = 1'b1;
    #3000;
    core_rst_n = 1'b1;
    wait_open("power-up");
    if (!(fabric_dp_fall_time < core_fifo_fall_time && core_fifo_fall_time < core_dp_fall_time &&
          core_dp_fall_time < open_rise_time)) begin
      fail("power-up release order");
    end

    // Each reset alone, long and as a short pulse, at several phases
    for (int offset = 50; offset < FABRIC_PS; offset += 300) begin
      reset_event(CORE_ONLY,   10000, offset, $sformatf("core reset 10 ns, offset %0d", offset));
      reset_event(CORE_ONLY,     200, offset, $sformatf("core reset 200 ps, offset %0d", offset));
      reset_event(FABRIC_ONLY, 10000, offset, $sformatf("fabric reset 10 ns, offset %0d", offset));
      reset_event(FABRIC_ONLY,   200, offset, $sformatf("fabric reset 200 ps, offset %0d", offset));
    end

    // Overlapping resets, and a core reset again while the first releases
    reset_event(BOTH, 3000, 100, "both resets overlapping");
    for (int offset = 50; offset < 2000; offset += 450) begin
      reset_event(CORE_TWICE, 300, offset, $sformatf("core reset again during release, offset %0d", offset));
    end

    // Scan mode: each synchronizer output follows its pin
    wait_open("before scan");
    test_mode = 1'b1;
    #10;
    fabric_rst_n = 1'b0;
    #1;
    if (!fabric_port_rst) begin
      fail("test_mode: fabric_port_rst does not follow the pin");
    end
    fabric_rst_n = 1'b1;
    #1;
    if (fabric_port_rst) begin
      fail("test_mode: fabric_port_rst does not release with the pin");
    end
    core_rst_n = 1'b0;
    #1;
    if (!dut.core_rst) begin
      fail("test_mode: core reset does not follow the pin");
    end
    core_rst_n = 1'b1;
    test_mode = 1'b0;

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
