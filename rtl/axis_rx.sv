// ----------------------------------------------------------------------------
// axis_rx.sv - input stream port registers and framing tracker
// ----------------------------------------------------------------------------

module axis_rx (
  input  logic        clk,
  input  logic        fabric_port_rst,
  input  logic        fabric_dp_rst,
  input  logic        ports_open,

  // Input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Input FIFO write side
  output logic        fifo_valid,
  output logic [64:0] fifo_data,
  input  logic        fifo_ready
);

  logic        ready_reg;
  logic        accept;
  logic        keep;
  logic        main_free;
  logic        main_valid;
  logic [64:0] main_beat;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [64:0] skid_beat;
  logic        packet_open;
  logic        discard;

  // ==========================================================================
  // Port handshake
  // ==========================================================================

  // fabric_rst_n closes the port at once, since the DMA is in reset as well
  assign s_axis_tready = ready_reg & ~fabric_port_rst;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign keep          = accept & ~discard;

  // Registered ready leaves one beat in flight, which the skid register takes
  always_ff @(posedge clk) begin
    if (fabric_port_rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ports_open & ~fabric_dp_rst & ~skid_valid_next;
    end
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  assign main_free = ~main_valid | fifo_ready;

  always_comb begin
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid | keep;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_dp_rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | keep;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Both registers load straight from the port
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_beat <= skid_beat;
      end else begin
        main_beat <= {s_axis_tlast, s_axis_tdata};
      end
    end
    if (!main_free && !skid_valid) begin
      skid_beat <= {s_axis_tlast, s_axis_tdata};
    end
  end

  assign fifo_valid = main_valid;
  assign fifo_data  = main_beat;

  // ==========================================================================
  // Framing tracker
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (fabric_port_rst) begin
      packet_open <= 1'b0;
    end else if (accept) begin
      packet_open <= ~s_axis_tlast;
    end
  end

  // A packet still open at a datapath reset is dropped up to its tlast
  always_ff @(posedge clk) begin
    if (fabric_port_rst) begin
      discard <= 1'b0;
    end else if (fabric_dp_rst) begin
      discard <= accept ? ~s_axis_tlast : packet_open;
    end else if (accept && s_axis_tlast) begin
      discard <= 1'b0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // One cycle of closing window after ports_open falls
  accept_only_while_open: assert property (
    @(posedge clk) disable iff (fabric_port_rst)
      !accept || $past(ports_open));

  // Whatever the DMA presents during its own reset is ignored
  input_stable: assert property (
    @(posedge clk) disable iff (fabric_port_rst)
      !$past(s_axis_tvalid && !s_axis_tready) || $past(fabric_port_rst) ||
      (s_axis_tvalid && s_axis_tdata == $past(s_axis_tdata) && s_axis_tlast == $past(s_axis_tlast)));

  skid_not_overrun: assert property (
    @(posedge clk) disable iff (fabric_port_rst)
      !skid_valid || !accept);

endmodule
