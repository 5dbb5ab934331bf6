// ----------------------------------------------------------------------------
// axis_checker.sv - AXI4-Stream beat stability and X checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module axis_checker #(
  parameter string PORT = "axis"
) (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        tvalid,
  input logic        tready,
  input logic [63:0] tdata,
  input logic        tlast,
  input logic        tuser
);

  logic        waiting = 1'b0;
  logic [65:0] waiting_beat = '0;

  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      waiting <= 1'b0;
    end else begin
      assert (!$isunknown({tvalid, tready}))
      else begin
        $display("BENCH FAIL %s: tvalid or tready is unknown after reset (%b %b)", PORT, tvalid, tready);
        $finish;
      end

      assert (!(tvalid && $isunknown({tuser, tlast, tdata})))
      else begin
        $display("BENCH FAIL %s: the presented beat has unknown bits (%h)", PORT, {tuser, tlast, tdata});
        $finish;
      end

      // a beat that waits for tready must stay as it is
      if (waiting) begin
        assert (tvalid)
        else begin
          $display("BENCH FAIL %s: tvalid fell at %0.3f ns before the beat %h was accepted", PORT, $realtime,
                   waiting_beat);
          $finish;
        end

        assert (!tvalid || {tuser, tlast, tdata} == waiting_beat)
        else begin
          $display("BENCH FAIL %s: the waiting beat changed at %0.3f ns from %h to %h", PORT, $realtime,
                   waiting_beat, {tuser, tlast, tdata});
          $finish;
        end
      end

      waiting      <= tvalid && !tready;
      waiting_beat <= {tuser, tlast, tdata};
    end
  end

endmodule
