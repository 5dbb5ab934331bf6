// ----------------------------------------------------------------------------
// axis_tx.sv - output stream port registers and record tracker
// ----------------------------------------------------------------------------

module axis_tx (
  input  logic        clk,
  input  logic        fabric_port_rst,
  input  logic        fabric_dp_rst,
  input  logic        ports_open,

  // Output FIFO read side
  input  logic        fifo_valid,
  input  logic [65:0] fifo_data,
  output logic        fifo_ready,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready
);

  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_user;
  logic        sent;
  logic        out_free;
  logic        load_beat;
  logic        load_abort;
  logic        record_open;
  logic        open_after_out;
  logic        abort_pending;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  assign m_axis_tvalid = out_valid & ~fabric_port_rst;
  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;
  assign m_axis_tuser  = out_user;

  assign sent     = m_axis_tvalid & m_axis_tready;
  assign out_free = ~out_valid | m_axis_tready;

  // No FIFO entry is loaded while either side of the FIFO may be stale
  assign fifo_ready = ports_open & ~fabric_dp_rst & ~abort_pending & out_free;
  assign load_beat  = fifo_ready & fifo_valid;
  assign load_abort = abort_pending & out_free;

  always_ff @(posedge clk) begin
    if (fabric_port_rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= load_beat | load_abort;
    end
  end

  // Abort beat: tdata 0, tlast 1, tuser 1
  always_ff @(posedge clk) begin
    if (fabric_port_rst) begin
      out_last <= 1'b0;
      out_user <= 1'b0;
    end else if (load_abort) begin
      out_last <= 1'b1;
      out_user <= 1'b1;
    end else if (load_beat) begin
      out_last <= fifo_data[64];
      out_user <= fifo_data[65];
    end
  end

  always_ff @(posedge clk) begin
    if (load_abort) begin
      out_data <= '0;
    end else if (load_beat) begin
      out_data <= fifo_data[63:0];
    end
  end

  // ==========================================================================
  // Record tracker
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (fabric_port_rst) begin
      record_open <= 1'b0;
    end else if (sent) begin
      record_open <= ~out_last;
    end
  end

  // Whether the record is open once the presented beat has gone
  assign open_after_out = out_valid ? ~out_last : record_open;

  always_ff @(posedge clk) begin
    if (fabric_port_rst) begin
      abort_pending <= 1'b0;
    end else if (load_abort) begin
      abort_pending <= 1'b0;
    end else if (fabric_dp_rst && open_after_out) begin
      abort_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  output_stable: assert property (
    @(posedge clk) disable iff (fabric_port_rst)
      !$past(m_axis_tvalid && !m_axis_tready) ||
      (m_axis_tvalid && m_axis_tdata == $past(m_axis_tdata) &&
       m_axis_tlast == $past(m_axis_tlast) && m_axis_tuser == $past(m_axis_tuser)));

  // A new beat needs an open port one cycle earlier, the abort beat aside
  present_only_while_open: assert property (
    @(posedge clk) disable iff (fabric_port_rst)
      !(m_axis_tvalid && !m_axis_tuser && (!$past(m_axis_tvalid) || $past(m_axis_tready))) ||
      $past(ports_open));

  abort_beat_form: assert property (
    @(posedge clk) disable iff (fabric_port_rst)
      !(m_axis_tvalid && m_axis_tuser) || (m_axis_tlast && m_axis_tdata == '0));

endmodule
