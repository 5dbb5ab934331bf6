// ----------------------------------------------------------------------------
// reset_ctrl.sv - reset sequencing for core and fabric domains
// ----------------------------------------------------------------------------

module reset_ctrl (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,

  // Fabric domain
  output logic fabric_port_rst,
  output logic fabric_dp_rst,
  output logic ports_open,

  // Core domain
  output logic core_fifo_rst,
  output logic core_dp_rst
);

  logic both_rst_n;
  logic core_rst;
  logic core_request;
  logic core_rst_synced;
  logic request_synced;
  logic core_busy_synced;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .reset_n   (fabric_rst_n),
    .test_mode (test_mode),
    .rst       (fabric_port_rst)
  );

  assign both_rst_n = core_rst_n & fabric_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .reset_n   (both_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // ==========================================================================
  // Core reset request
  // ==========================================================================

  // A core reset is held as a request until the fabric side has answered with
  // core_fifo_rst. A core_rst pulse shorter than a fabric period would
  // otherwise be missed by the fabric synchronizer, and core_dp_rst would drop
  // between core_rst and core_fifo_rst.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_request <= 1'b1;
    end else if (core_fifo_rst) begin
      core_request <= 1'b0;
    end
  end

  // ==========================================================================
  // Fabric datapath reset and port enable
  // ==========================================================================

  // core_rst asserts without waiting for a core edge, so its own synchronizer
  // closes the ports one core cycle sooner than the request would
  cdc_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .data_in  (core_rst),
    .data_out (core_rst_synced)
  );

  cdc_sync u_request_sync (
    .clk      (fabric_clk),
    .data_in  (core_request),
    .data_out (request_synced)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_dp_rst <= fabric_port_rst | core_rst_synced | request_synced;
  end

  cdc_sync u_core_busy_sync (
    .clk      (fabric_clk),
    .data_in  (core_dp_rst),
    .data_out (core_busy_synced)
  );

  always_ff @(posedge fabric_clk) begin
    if (fabric_port_rst) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= ~fabric_dp_rst & ~core_busy_synced;
    end
  end

  // ==========================================================================
  // Core FIFO and datapath reset
  // ==========================================================================

  cdc_sync u_fifo_reset_sync (
    .clk      (core_clk),
    .data_in  (fabric_dp_rst),
    .data_out (core_fifo_rst)
  );

  always_ff @(posedge core_clk) begin
    core_dp_rst <= core_rst | core_request | core_fifo_rst;
  end

endmodule
