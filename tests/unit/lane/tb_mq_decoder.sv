// ----------------------------------------------------------------------------
// tb_mq_decoder.sv - MQ decoder testbench against model sequences
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_mq_decoder;

  localparam int SEQUENCES     = 40;
  localparam int SEGMENT_WORDS = 128;
  localparam int MAX_SYMBOLS   = 200000;
  localparam int MAX_CYCLES    = 2000000;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        segment_start;
  logic [10:0] segment_offset;
  logic [11:0] segment_length;
  logic        init_valid;
  logic        init_done;
  logic        contexts_reset;
  logic        first_valid;
  logic [4:0]  first_context;
  logic        first_ready;
  logic        candidate_valid;
  logic [4:0]  candidate_context;
  logic        decision_valid;
  logic        decision;
  logic        idle;
  logic [31:0] decision_count;
  logic        read_req;
  logic [7:0]  read_addr;
  logic        read_gnt;
  logic        read_rvalid;
  logic [63:0] read_rdata;

  mq_decoder dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .segment_start     (segment_start),
    .segment_base      (8'd0),
    .segment_offset    (segment_offset),
    .segment_length    (segment_length),
    .fetch_active      (1'b1),
    .fetch_pending     (),
    .init_valid        (init_valid),
    .init_done         (init_done),
    .contexts_reset    (contexts_reset),
    .first_valid       (first_valid),
    .first_select      (19'(1) << first_context),
    .first_ready       (first_ready),
    .candidate0_valid  (candidate_valid),
    .candidate0_select (19'(1) << candidate_context),
    .candidate1_valid  (candidate_valid),
    .candidate1_select (19'(1) << candidate_context),
    .decision_valid    (decision_valid),
    .decision          (decision),
    .idle              (idle),
    .decision_count    (decision_count),
    .read_req          (read_req),
    .read_addr         (read_addr),
    .read_gnt          (read_gnt),
    .read_rvalid       (read_rvalid),
    .read_rdata        (read_rdata)
  );

  // ==========================================================================
  // Byte buffer model: grant three times in four, data two cycles later
  // ==========================================================================

  logic [63:0] segment_words [SEGMENT_WORDS];
  logic [7:0]  issued_addr;
  logic [7:0]  data_addr;
  logic        issued;

  assign read_gnt    = read_req && ($urandom % 4 != 0);
  assign read_rdata  = segment_words[data_addr[6:0]];

  always_ff @(posedge clk) begin
    issued      <= read_req && read_gnt;
    issued_addr <= read_addr;
    read_rvalid <= issued;
    data_addr   <= issued_addr;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  logic [63:0] segments [SEQUENCES * (SEGMENT_WORDS + 1)];
  logic [31:0] symbols  [MAX_SYMBOLS];
  string       directory;
  int          errors;
  int          failed;
  int          cycles;

  function automatic logic [4:0] symbol_context(int index);
    return 5'(symbols[index] >> 1);
  endfunction

  task automatic run_sequence(int trial, int symbol_base);
    int count;
    int done;
    int errors_before;
    errors_before = errors;
    count         = int'(symbols[symbol_base]);
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      segment_words[word] = segments[trial * (SEGMENT_WORDS + 1) + 1 + word];
    end

    // Segment start and INITDEC
    @(negedge clk);
    segment_start  = 1'b1;
    contexts_reset = 1'b1;
    segment_offset = 11'd0;
    segment_length = 12'(segments[trial * (SEGMENT_WORDS + 1)]);
    @(negedge clk);
    segment_start  = 1'b0;
    contexts_reset = 1'b0;
    init_valid     = 1'b1;
    while (!init_done) begin
      @(negedge clk);
    end
    @(negedge clk);
    init_valid = 1'b0;

    // Decisions, with the next context offered for both values
    first_valid       = 1'b1;
    first_context     = symbol_context(symbol_base + 1);
    candidate_valid   = count > 1;
    candidate_context = (count > 1) ? symbol_context(symbol_base + 2) : 5'd0;
    @(negedge clk);
    first_valid = 1'b0;
    done        = 0;
    while (done < count && cycles < MAX_CYCLES) begin
      cycles++;
      if (decision_valid) begin
        if (decision !== symbols[symbol_base + 1 + done][0]) begin
          if (errors < 10) begin
            $display("ERROR trial %0d symbol %0d context %0d: decision %0d, expected %0d", trial, done,
                     symbol_context(symbol_base + 1 + done), decision, symbols[symbol_base + 1 + done][0]);
          end
          errors++;
        end
        done++;
        if (done + 1 < count) begin
          candidate_context = symbol_context(symbol_base + 2 + done);
        end else begin
          candidate_valid = 1'b0;
        end
      end
      @(negedge clk);
    end
    if (done < count) begin
      $display("ERROR trial %0d: %0d of %0d decisions", trial, done, count);
      errors++;
    end
    if (errors != errors_before) begin
      failed++;
    end
  endtask

  initial begin
    rst               = 1'b1;
    segment_start     = 1'b0;
    segment_offset    = 11'd0;
    segment_length    = 12'd0;
    init_valid        = 1'b0;
    contexts_reset    = 1'b0;
    first_valid       = 1'b0;
    first_context     = 5'd0;
    candidate_valid   = 1'b0;
    candidate_context = 5'd0;
    errors            = 0;
    failed            = 0;
    cycles            = 0;
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/mq_bytes.hex"}, segments);
    $readmemh({directory, "/mq_symbols.hex"}, symbols);

    repeat (3) @(negedge clk);
    rst = 1'b0;

    begin
      int symbol_base;
      symbol_base = 0;
      for (int trial = 0; trial < SEQUENCES; trial++) begin
        run_sequence(trial, symbol_base);
        symbol_base += int'(symbols[symbol_base]) + 1;
      end
    end

    $display("FIGURE mq decisions %0d cycles %0d cycles_per_decision %0.3f", decision_count, cycles,
             real'(cycles) / real'(decision_count));
    $display("%0d passed, %0d failed", SEQUENCES - failed, failed);
    if (errors != 0) begin
      $display("mq: %0d errors", errors);
    end
    $finish;
  end

endmodule
