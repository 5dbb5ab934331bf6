// ----------------------------------------------------------------------------
// tb_decode_lane.sv - decode lane unit testbench against model blocks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_decode_lane;

  localparam int RECORD_WORDS = 528;
  localparam int MAX_BLOCKS   = 400;
  localparam int CATEGORIES   = 6;
  localparam int BLOCK_LIMIT  = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic        start_valid;
  logic        start_ready;
  logic        start_slot;
  logic        start_two;
  logic        done_valid;
  logic [63:0] result_header;
  logic [1:0]  result_last_type;
  logic [3:0]  result_last_plane;
  logic [7:0]  result_status;
  logic        result_slot;
  logic        enc_take;
  logic        pt_rd_req;
  logic [6:0]  pt_rd_addr;
  logic        pt_rd_gnt;
  logic        pt_rd_rvalid;
  logic [63:0] pt_rd_rdata;
  logic        bb_in_valid;
  logic        bb_in_ready;
  logic [7:0]  bb_in_addr;
  logic [63:0] bb_in_data;
  logic        bb_enc_valid;
  logic [7:0]  bb_enc_addr;
  logic        bb_asm_req;
  logic [7:0]  bb_asm_addr;
  logic        bb_asm_gnt;
  logic        bb_asm_rvalid;
  logic [63:0] bb_asm_rdata;
  logic        cb_enc_req;
  logic [7:0]  cb_enc_addr;
  logic        cb_enc_rvalid;
  logic [63:0] cb_enc_rdata;
  logic [2:0]  map_stripe;
  logic [31:0] map_row;
  logic        enc_active;
  logic [7:0]  enc_pointer;
  logic        enc_read_done;

  decode_lane #(
    .LANE (0)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_slot        (start_slot),
    .start_two         (start_two),
    .done_valid        (done_valid),
    .result_header     (result_header),
    .result_last_type  (result_last_type),
    .result_last_plane (result_last_plane),
    .result_status     (result_status),
    .result_slot       (result_slot),
    .enc_take          (enc_take),
    .pt_rd_req         (pt_rd_req),
    .pt_rd_addr        (pt_rd_addr),
    .pt_rd_gnt         (pt_rd_gnt),
    .pt_rd_rvalid      (pt_rd_rvalid),
    .pt_rd_rdata       (pt_rd_rdata),
    .bb_in_valid       (bb_in_valid),
    .bb_in_ready       (bb_in_ready),
    .bb_in_addr        (bb_in_addr),
    .bb_in_data        (bb_in_data),
    .bb_enc_valid      (bb_enc_valid),
    .bb_enc_addr       (bb_enc_addr),
    .bb_enc_data       (64'hDEAD_BEEF_DEAD_BEEF),
    .bb_asm_req        (bb_asm_req),
    .bb_asm_addr       (bb_asm_addr),
    .bb_asm_gnt        (bb_asm_gnt),
    .bb_asm_rvalid     (bb_asm_rvalid),
    .bb_asm_rdata      (bb_asm_rdata),
    .cb_enc_req        (cb_enc_req),
    .cb_enc_addr       (cb_enc_addr),
    .cb_enc_rvalid     (cb_enc_rvalid),
    .cb_enc_rdata      (cb_enc_rdata),
    .map_stripe        (map_stripe),
    .map_row           (map_row),
    .enc_active        (enc_active),
    .enc_pointer       (enc_pointer),
    .enc_read_done     (enc_read_done)
  );

  // ==========================================================================
  // Block records
  // ==========================================================================

  logic [63:0] records [RECORD_WORDS * MAX_BLOCKS];
  int          block_count;
  int          errors;
  int          current_block;
  bit          block_failed [MAX_BLOCKS];
  string       blocks_file;

  function automatic void note_error(int block);
    errors++;
    block_failed[block] = 1'b1;
  endfunction

  function automatic logic [63:0] word(int block, int index);
    return records[block * RECORD_WORDS + index];
  endfunction

  // ==========================================================================
  // Pass table model: grant after a random wait, data two cycles later
  // ==========================================================================

  logic [15:0][63:0] table_words [2];
  logic              pt_stage1;
  logic              pt_stage2;
  logic [6:0]        pt_addr1;
  logic [6:0]        pt_addr2;
  logic [15:0]       noise = 16'hACE1;

  // Grant and stall pattern from a 16-bit LFSR
  always_ff @(posedge clk) begin
    noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
  end

  assign pt_rd_gnt = pt_rd_req && (noise[1:0] != 2'd0);

  always_ff @(posedge clk) begin
    pt_stage1 <= pt_rd_req && pt_rd_gnt;
    pt_addr1  <= pt_rd_addr;
    pt_stage2 <= pt_stage1;
    pt_addr2  <= pt_addr1;
  end

  assign pt_rd_rvalid = pt_stage2;
  assign pt_rd_rdata  = pt_stage2 ? table_words[pt_addr2[4]][pt_addr2[3:0]] : 64'hx;

  // ==========================================================================
  // Encoder model: copies the map rows, then reads every entry of the block
  // ==========================================================================

  logic [7:0][31:0] map_copy;
  int               read_block;
  logic             reader_busy;

  task automatic check_map(int block);
    int width;
    int height;
    logic [31:0] expected;
    width  = int'(word(block, 0)[27:23]) + 1;
    height = int'(word(block, 0)[32:28]) + 1;
    for (int stripe = 0; stripe < 8; stripe++) begin
      map_stripe = 3'(stripe);
      #0.1;
      map_copy[stripe] = map_row;
      expected = 32'd0;
      for (int column = 0; column < 32; column++) begin
        if (stripe < (height + 3) / 4 && column < width) begin
          expected[column] = |(word(block, 272 + stripe * 32 + column) & 64'h7FF8_7FF8_7FF8_7FF8);
        end
      end
      if (map_row !== expected) begin
        $display("ERROR block %0d: map row %0d is %08h, expected %08h", block, stripe, map_row, expected);
        note_error(block);
      end
    end
    @(negedge clk);
  endtask

  task automatic encoder_read(int block);
    int width;
    int height;
    int entry;
    logic [63:0] expected;
    logic [63:0] got;
    width  = int'(word(block, 0)[27:23]) + 1;
    height = int'(word(block, 0)[32:28]) + 1;
    reader_busy = 1'b1;
    enc_active  = 1'b1;
    enc_pointer = 8'd0;
    for (int stripe = 0; stripe < (height + 3) / 4; stripe++) begin
      for (int column = 0; column < width; column++) begin
        entry = stripe * 32 + column;
        expected = word(block, 272 + entry);
        if (map_copy[stripe][column]) begin
          while (noise[3:2] == 2'd0) begin
            @(negedge clk);
          end
          cb_enc_req  = 1'b1;
          cb_enc_addr = 8'(entry);
          @(negedge clk);
          cb_enc_req  = 1'b0;
          enc_pointer = (entry == 255) ? 8'hFF : 8'(entry + 1);
          @(negedge clk);
          if (!cb_enc_rvalid) begin
            $display("ERROR block %0d: no encoder read data", block);
            note_error(block);
          end
          got = cb_enc_rdata & 64'hFFF8_FFF8_FFF8_FFF8;
          if (got !== expected) begin
            $display("ERROR block %0d: entry stripe %0d column %0d is %016h, expected %016h",
                     block, stripe, column, got, expected);
            note_error(block);
          end
        end else begin
          enc_pointer = (entry == 255) ? 8'hFF : 8'(entry + 1);
          @(negedge clk);
        end
      end
      enc_pointer = (stripe == 7) ? 8'hFF : 8'((stripe + 1) * 32);
    end
    enc_pointer   = 8'hFF;
    enc_active    = 1'b0;
    enc_read_done = 1'b1;
    @(negedge clk);
    enc_read_done = 1'b0;
    reader_busy   = 1'b0;
  endtask

  // An idle lane must not hold the byte buffer port, which would stall ingest
  always @(posedge clk) begin
    if (!rst && !dut.core_busy && dut.mq_req) begin
      $display("ERROR: byte buffer read request from an idle lane");
      note_error(current_block);
    end
  end

  // Overlap rule: no lane read of the buffer, and lane writes only behind
  // the encoder pointer, while the previous block is being read
  always @(posedge clk) begin
    if (reader_busy && dut.u_coef_buffer.lane_gnt) begin
      if (!dut.u_coef_buffer.lane_we) begin
        $display("ERROR: lane read of entry %02h while the encoder reads the previous block",
                 dut.u_coef_buffer.lane_addr);
        note_error(current_block);
      end else if (dut.u_coef_buffer.lane_addr >= enc_pointer) begin
        $display("ERROR: lane write of entry %02h at encoder pointer %02h", dut.u_coef_buffer.lane_addr,
                 enc_pointer);
        note_error(current_block);
      end
    end
  end

  // ==========================================================================
  // Other byte buffer traffic while a one-slot block decodes: encoder writes
  // into the other slot (always granted) and assembler reads
  // ==========================================================================

  logic traffic;
  logic traffic_slot;
  int   encoder_writes;
  int   assembler_reads;

  always_ff @(posedge clk) begin
    if (rst) begin
      encoder_writes  <= 0;
      assembler_reads <= 0;
    end else begin
      encoder_writes  <= encoder_writes + int'(bb_enc_valid);
      assembler_reads <= assembler_reads + int'(bb_asm_req && bb_asm_gnt);
    end
  end

  always_ff @(posedge clk) begin
    bb_enc_valid <= traffic && noise[5:4] == 2'd0;
    bb_enc_addr  <= {!traffic_slot, noise[12:6]};
    if (!bb_asm_req || bb_asm_gnt) begin
      bb_asm_req  <= traffic && noise[8:7] == 2'd0;
      bb_asm_addr <= noise[15:8];
    end
  end

  // ==========================================================================
  // Byte buffer load through the ingest port
  // ==========================================================================

  task automatic load_bytes(int block);
    int total;
    int base;
    total = int'(word(block, 0)[61:50]);
    base  = word(block, 10)[49] ? 0 : 128 * int'(word(block, 10)[48]);
    for (int index = 0; index < (total + 7) / 8; index++) begin
      bb_in_valid = 1'b1;
      bb_in_addr  = 8'(base + index);
      bb_in_data  = word(block, 16 + index);
      #0.1;
      while (!bb_in_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
    end
    bb_in_valid = 1'b0;
    for (int index = 0; index < 16; index++) begin
      table_words[word(block, 10)[48]][index] = (index < 10) ? word(block, index) : 64'd0;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  longint category_cycles    [CATEGORIES];
  longint category_decisions [CATEGORIES];
  int     category_blocks    [CATEGORIES];
  longint total_cycles;
  int     failed_blocks;
  longint total_decisions;
  string  category_names [CATEGORIES] = '{"dense", "sparse", "edge", "truncated", "mismarked", "directed"};

  task automatic run_block(int block);
    int          cycles;
    logic [31:0] decisions_before;
    int          decisions;
    int          category;
    logic [63:0] meta;
    meta     = word(block, 10);
    category = int'(word(block, 11)[63:56]);

    start_valid  = 1'b1;
    start_slot   = meta[48];
    start_two    = meta[49];
    traffic      = !meta[49];
    traffic_slot = meta[48];
    #0.1;
    while (!start_ready) begin
      @(negedge clk);
      #0.1;
    end
    decisions_before = dut.decision_count;
    @(negedge clk);
    start_valid = 1'b0;
    cycles = 1;
    while (!done_valid && cycles < BLOCK_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!done_valid) begin
      $display("ERROR block %0d: no done after %0d cycles", block, cycles);
      note_error(block);
      $finish;
    end
    decisions = int'(dut.decision_count - decisions_before);
    traffic   = 1'b0;
    @(negedge clk);

    if (result_header !== word(block, 0) || result_last_type !== meta[51:50]
        || result_last_plane !== meta[55:52] || result_status !== meta[63:56] || result_slot !== meta[48]) begin
      $display("ERROR block %0d: result %016h type %0d plane %0d status %02h slot %0d, expected %016h %0d %0d %02h %0d",
               block, result_header, result_last_type, result_last_plane, result_status, result_slot,
               word(block, 0), meta[51:50], meta[55:52], meta[63:56], meta[48]);
      note_error(block);
    end
    if (decisions != int'(meta[31:0])) begin
      $display("ERROR block %0d: %0d decisions, expected %0d", block, decisions, meta[31:0]);
      note_error(block);
    end
    category_cycles[category]    += longint'(cycles);
    category_decisions[category] += longint'(decisions);
    category_blocks[category]++;
    total_cycles    += longint'(cycles);
    total_decisions += longint'(decisions);
    $display("block %0d %s %0dx%0d style %02h passes %0d: %0d decisions in %0d cycles",
             block, category_names[category], int'(word(block, 0)[27:23]) + 1, int'(word(block, 0)[32:28]) + 1,
             word(block, 0)[38:33], word(block, 0)[49:44], decisions, cycles);
  endtask

  initial begin
    start_valid   = 1'b0;
    start_slot    = 1'b0;
    start_two     = 1'b0;
    enc_take      = 1'b0;
    traffic       = 1'b0;
    traffic_slot  = 1'b0;
    bb_in_valid   = 1'b0;
    bb_in_addr    = 8'd0;
    bb_in_data    = 64'd0;
    cb_enc_req    = 1'b0;
    cb_enc_addr   = 8'd0;
    map_stripe    = 3'd0;
    enc_active    = 1'b0;
    enc_pointer   = 8'd0;
    enc_read_done = 1'b0;
    reader_busy   = 1'b0;
    errors        = 0;
    total_cycles    = 0;
    total_decisions = 0;
    for (int category = 0; category < CATEGORIES; category++) begin
      category_cycles[category]    = 0;
      category_decisions[category] = 0;
      category_blocks[category]    = 0;
    end
    if (!$value$plusargs("blocks=%s", blocks_file)) begin
      $display("ERROR: no +blocks=FILE");
      $finish;
    end
    if (!$value$plusargs("count=%d", block_count)) begin
      block_count = 0;
    end
    $readmemh(blocks_file, records);
    if (block_count == 0 || ^records[0] === 1'bx) begin
      $display("ERROR: no blocks read from %s", blocks_file);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    load_bytes(0);
    for (int block = 0; block < block_count; block++) begin
      current_block = block;
      fork
        run_block(block);
        if (block > 0) begin
          encoder_read(block - 1);
        end
      join
      if (block + 1 < block_count) begin
        load_bytes(block + 1);
      end
      check_map(block);
      enc_take = 1'b1;
      @(negedge clk);
      enc_take = 1'b0;
    end
    encoder_read(block_count - 1);

    $display("--------------------------------------------------------------------");
    $display("byte buffer traffic during decoding: %0d encoder writes, %0d assembler reads",
             encoder_writes, assembler_reads);
    for (int category = 0; category < CATEGORIES; category++) begin
      if (category_blocks[category] != 0) begin
        $display("FIGURE %-10s blocks %4d decisions %9d cycles %9d decisions_per_kcycle %0.1f",
                 category_names[category], category_blocks[category], category_decisions[category],
                 category_cycles[category], 1000.0 * category_decisions[category] / category_cycles[category]);
      end
    end
    $display("FIGURE all        blocks %4d decisions %9d cycles %9d decisions_per_kcycle %0.1f",
             block_count, total_decisions, total_cycles, 1000.0 * total_decisions / total_cycles);
    failed_blocks = 0;
    for (int block = 0; block < block_count; block++) begin
      failed_blocks += int'(block_failed[block]);
    end
    $display("%0d passed, %0d failed", block_count - failed_blocks, failed_blocks);
    if (errors != 0) begin
      $display("lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
