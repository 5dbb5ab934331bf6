// ----------------------------------------------------------------------------
// tb_pass_table.sv - pass table arbiter and read timing testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_pass_table;

  localparam int NUM_LANES = 4;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                      pt_wr_valid;
  logic                      pt_wr_ready;
  logic [6:0]                pt_wr_addr;
  logic [63:0]               pt_wr_data;
  logic [NUM_LANES-1:0]      pt_rd_req;
  logic [NUM_LANES-1:0][6:0] pt_rd_addr;
  logic [NUM_LANES-1:0]      pt_rd_gnt;
  logic [NUM_LANES-1:0]      pt_rd_rvalid;
  logic [63:0]               pt_rd_rdata;

  pass_table #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .pt_wr_valid  (pt_wr_valid),
    .pt_wr_ready  (pt_wr_ready),
    .pt_wr_addr   (pt_wr_addr),
    .pt_wr_data   (pt_wr_data),
    .pt_rd_req    (pt_rd_req),
    .pt_rd_addr   (pt_rd_addr),
    .pt_rd_gnt    (pt_rd_gnt),
    .pt_rd_rvalid (pt_rd_rvalid),
    .pt_rd_rdata  (pt_rd_rdata)
  );

  // ==========================================================================
  // Requesters and reference
  // ==========================================================================

  logic [63:0] memory [128];
  bit          written [128];
  logic [63:0] expect_data [NUM_LANES][$];
  int          expect_cycle [NUM_LANES][$];
  int          cycle = 0;
  int          errors = 0;
  int          reads = 0;
  int          break_mode = 0;
  int          seed = 1;

  always @(posedge clk) begin
    if (rst) begin
      pt_wr_valid <= 1'b0;
      pt_rd_req   <= '0;
    end else begin
      cycle++;

      // Arbitration: the write always, then the lowest requesting lane
      if (pt_wr_valid && !pt_wr_ready) begin
        $display("ERROR: write not accepted");
        errors++;
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bit expected;
        expected = pt_rd_req[lane] && !pt_wr_valid;
        for (int other = 0; other < lane; other++) begin
          expected &= !pt_rd_req[other];
        end
        if (pt_rd_gnt[lane] != expected) begin
          $display("ERROR: cycle %0d lane %0d grant %0b, expected %0b", cycle, lane, pt_rd_gnt[lane], expected);
          errors++;
        end
        if (pt_rd_gnt[lane]) begin
          expect_data[lane].push_back(written[pt_rd_addr[lane]] ? memory[pt_rd_addr[lane]] : 64'hx);
          expect_cycle[lane].push_back(cycle + 2);
        end
      end

      // Read data two cycles after the grant
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (pt_rd_rvalid[lane]) begin
          if ((expect_cycle[lane].size() == 0) || (expect_cycle[lane][0] != cycle)) begin
            $display("ERROR: cycle %0d lane %0d read data out of time", cycle, lane);
            errors++;
          end else begin
            logic [63:0] value;
            value = expect_data[lane].pop_front();
            void'(expect_cycle[lane].pop_front());
            if ((value !== 64'hx) && (pt_rd_rdata !== value)) begin
              $display("ERROR: cycle %0d lane %0d read %h, expected %h", cycle, lane, pt_rd_rdata, value);
              errors++;
            end
            reads++;
          end
        end else if ((expect_cycle[lane].size() > 0) && (expect_cycle[lane][0] <= cycle)) begin
          $display("ERROR: cycle %0d lane %0d read data missing", cycle, lane);
          errors++;
          void'(expect_data[lane].pop_front());
          void'(expect_cycle[lane].pop_front());
        end
      end

      // The write lands in grant order
      if (pt_wr_valid) begin
        memory[pt_wr_addr]  = pt_wr_data;
        written[pt_wr_addr] = 1'b1;
      end

      // New requests; a lane request is held until granted
      pt_wr_valid <= $urandom_range(0, 3) == 0;
      pt_wr_addr  <= 7'($urandom_range(0, 127));
      pt_wr_data  <= {$urandom(), $urandom()};
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (!pt_rd_req[lane] || pt_rd_gnt[lane]) begin
          pt_rd_req[lane]  <= $urandom_range(0, 2) == 0;
          pt_rd_addr[lane] <= 7'($urandom_range(0, 127));
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", break_mode));
    void'($urandom(seed));
    foreach (written[i]) begin
      written[i] = 1'b0;
    end
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (20000) @(posedge clk);

    // A deliberately broken input: a read of a word that the reference believes holds other data
    if (break_mode != 0) begin
      memory[pt_rd_addr[0]] = ~memory[pt_rd_addr[0]];
      written[pt_rd_addr[0]] = 1'b1;
      $display("NOTE: broken input, reference word %0d inverted", pt_rd_addr[0]);
      repeat (2000) @(posedge clk);
    end

    $display("reads checked: %0d", reads);
    if ((errors == 0) && (reads > 1000)) begin
      $display("PASS tb_pass_table");
      $finish;
    end else begin
      $display("FAIL tb_pass_table: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
