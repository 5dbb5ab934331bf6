// ----------------------------------------------------------------------------
// tb_ingest.sv - ingest unit testbench with port models
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_ingest;

  localparam int NUM_LANES = 4;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                 rd_valid;
  logic [64:0]          rd_data;
  logic                 rd_ready;
  logic                 alloc_req;
  logic                 alloc_two;
  logic                 alloc_gnt;
  logic [1:0]           alloc_lane;
  logic                 alloc_slot;
  logic                 fill_done;
  logic                 fill_drop;
  logic [1:0]           fill_lane;
  logic                 fill_slot;
  logic                 fill_two;
  logic                 pt_wr_valid;
  logic                 pt_wr_ready;
  logic [6:0]           pt_wr_addr;
  logic [63:0]          pt_wr_data;
  logic [NUM_LANES-1:0] bb_in_valid;
  logic [NUM_LANES-1:0] bb_in_ready;
  logic [7:0]           bb_in_addr;
  logic [63:0]          bb_in_data;
  logic                 byp_valid;
  logic                 byp_ready;
  logic [15:0]          byp_tag;
  logic [7:0]           byp_status;

  ingest #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .alloc_req   (alloc_req),
    .alloc_two   (alloc_two),
    .alloc_gnt   (alloc_gnt),
    .alloc_lane  (alloc_lane),
    .alloc_slot  (alloc_slot),
    .fill_done   (fill_done),
    .fill_drop   (fill_drop),
    .fill_lane   (fill_lane),
    .fill_slot   (fill_slot),
    .fill_two    (fill_two),
    .pt_wr_valid (pt_wr_valid),
    .pt_wr_ready (pt_wr_ready),
    .pt_wr_addr  (pt_wr_addr),
    .pt_wr_data  (pt_wr_data),
    .bb_in_valid (bb_in_valid),
    .bb_in_ready (bb_in_ready),
    .bb_in_addr  (bb_in_addr),
    .bb_in_data  (bb_in_data),
    .byp_valid   (byp_valid),
    .byp_ready   (byp_ready),
    .byp_tag     (byp_tag),
    .byp_status  (byp_status)
  );

  // ==========================================================================
  // Test state
  // ==========================================================================

  typedef struct {
    bit          fill;
    bit          drop;
    bit          two;
    logic [15:0] tag;
    logic [7:0]  status;
    logic [63:0] header;
    logic [63:0] words [10];
    int          word_count;
    int          bytes;
    int          first_data_beat;
  } expect_t;

  logic [64:0] beats [$];
  expect_t     outcomes [$];
  logic [7:0]  block_data [$][$];
  int          fill_order [$];
  int          record_order [$];

  bit          table_valid  [64];
  logic [4:0]  table_mb     [64];
  logic [1:0]  table_orient [64];

  int          errors = 0;
  int          status_seen [256];
  int          config_packets = 0;
  int          unknown_packets = 0;
  int          one_slot_fills = 0;
  int          two_slot_fills = 0;
  int          zero_byte_fills = 0;
  int          drops_seen = 0;
  int          stall_cycles [8];
  int          break_mode = 0;
  int          seed = 1;

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic push_beat(logic [63:0] data, bit last);
    beats.push_back({last, data});
  endtask

  // Configuration packet; beats_cut < 0 sends every entry beat, extra adds ignored beats.
  task automatic add_config(int first, int count, int beats_cut, int extra);
    logic [63:0] word;
    int          needed;
    int          sent;
    int          total;
    logic [7:0]  entry_byte;

    // Beats past the entries are ignored only after a complete packet
    needed = (count + 7) / 8;
    sent   = (beats_cut < 0) ? needed : beats_cut;
    if (sent < needed) begin
      extra = 0;
    end
    total  = 1 + sent + extra;
    config_packets++;

    word = random_word() & ~64'h0000_0000_007f_3fff;
    word[7:0]   = 8'h01;
    word[13:8]  = 6'(first);
    word[22:16] = 7'(count);
    word[15:14] = 2'd0;
    word[23]    = 1'b0;
    word[63:24] = '0;
    push_beat(word, total == 1);

    for (int b = 0; b < sent + extra; b++) begin
      word = random_word();
      for (int k = 0; k < 8; k++) begin
        int j;
        j = 8 * b + k;
        entry_byte = {1'b0, 2'($urandom_range(0, 3)), 5'($urandom_range(0, 31))};
        if ((b < sent) && (j < count)) begin
          word[8 * k +: 8] = entry_byte;
          if (first + j < 64) begin
            table_valid[first + j]  = 1'b1;
            table_mb[first + j]     = entry_byte[4:0];
            table_orient[first + j] = entry_byte[6:5];
          end
        end
      end
      push_beat(word, b == sent + extra - 1);
    end
  endtask

  task automatic add_unknown(int length);
    logic [63:0] word;
    unknown_packets++;
    for (int b = 0; b < length; b++) begin
      word = random_word();
      if (b == 0) begin
        word[7:0] = 8'($urandom_range(3, 255));
      end
      push_beat(word, b == length - 1);
    end
  endtask

  // Code-block packet. cut_beats > 0 ends the packet after that many beats; extra > 0 adds beats.
  // The expected outcome follows the check table of the interface specification.
  task automatic add_block(int index, int zero_planes, int style, int passes, int total_bytes,
                           bit big_field, int cut_beats, int extra);
    expect_t     outcome;
    logic [63:0] word;
    logic [63:0] packet [$];
    logic [7:0]  data [$];
    int          lengths [$];
    int          remaining;
    int          length_beats;
    int          data_beats;
    int          expected_beats;
    int          sent;
    int          planes;
    int          mb;
    int          running;
    int          status;
    bit          decided;
    logic [15:0] tag;
    int          width;
    int          height;

    tag    = 16'($urandom());
    width  = $urandom_range(1, 32);
    height = $urandom_range(1, 32);

    // Beat 0 and 1
    word = '0;
    word[7:0]   = 8'h02;
    word[13:8]  = 6'(index);
    word[31:16] = tag;
    word[36:32] = 5'(width - 1);
    word[44:40] = 5'(height - 1);
    word[53:48] = 6'(style);
    word[60:56] = 5'(zero_planes);
    packet.push_back(word);
    packet.push_back(64'(passes));

    // Lengths: a random split of the total, with garbage in unused fields
    remaining = total_bytes;
    for (int i = 0; i < passes; i++) begin
      int share;
      share = (i == passes - 1) ? remaining : $urandom_range(0, remaining);
      if (big_field && (i == 0)) begin
        share = 4096 + $urandom_range(0, 60000);
      end
      lengths.push_back(share);
      if (!(big_field && (i == 0))) begin
        remaining -= share;
      end
    end
    length_beats = (passes + 3) / 4;
    for (int b = 0; b < length_beats; b++) begin
      word = random_word();
      for (int f = 0; f < 4; f++) begin
        if (4 * b + f < passes) begin
          word[16 * f +: 16] = 16'(lengths[4 * b + f]);
        end
      end
      packet.push_back(word);
    end

    // Data
    running = 0;
    foreach (lengths[i]) begin
      running += lengths[i];
    end
    if (running > 4096) begin
      running = 4096;
    end
    data_beats = (running + 7) / 8;
    for (int k = 0; k < 8 * data_beats; k++) begin
      data.push_back((k < running) ? 8'($urandom()) : 8'd0);
    end
    for (int b = 0; b < data_beats; b++) begin
      for (int k = 0; k < 8; k++) begin
        word[8 * k +: 8] = data[8 * b + k];
      end
      packet.push_back(word);
    end
    for (int b = 0; b < extra; b++) begin
      packet.push_back(random_word());
    end
    sent = ((cut_beats > 0) && (cut_beats < packet.size())) ? cut_beats : packet.size();

    // Expected outcome
    outcome            = '{default: '0};
    outcome.tag        = tag;
    outcome.bytes      = running;
    outcome.word_count = length_beats;
    mb      = table_mb[index];
    planes  = mb - zero_planes;
    status  = -1;
    decided = 1'b0;
    if (!table_valid[index]) begin
      status = 1;
    end else if (style[0]) begin
      status = 2;
    end else if ((zero_planes > mb) || (planes > 12)) begin
      status = 3;
    end else if (sent == 1) begin
      status = 6;
    end else if ((passes > 0) && ((planes == 0) || (passes > 3 * planes - 2))) begin
      status = 4;
    end
    if (status < 0) begin
      running = 0;
      for (int b = 0; b < length_beats; b++) begin
        if (2 + b < sent) begin
          for (int f = 0; f < 4; f++) begin
            if (4 * b + f < passes) begin
              running += packet[2 + b][16 * f +: 16];
            end
          end
          if (running > 2048) begin
            status = 5;
            break;
          end
        end
      end
    end
    expected_beats = 2 + length_beats + (outcome.bytes + 7) / 8;
    // A block is allocated once its lengths are summed, so a wrong count found in the data
    // phase also releases its slot.
    if ((status < 0) && (sent != expected_beats)) begin
      status       = 6;
      outcome.drop = (passes > 0) && (outcome.bytes > 0) && (sent > 2 + length_beats);
    end
    if (status < 0) begin
      if (passes == 0) begin
        status = 0;
      end else begin
        outcome.fill = 1'b1;
      end
    end
    outcome.status = 8'(status);
    outcome.two    = outcome.bytes > 1024;
    outcome.header = {2'd0, 12'(outcome.bytes), 6'(passes), 5'(zero_planes), 6'(style),
                      5'(height - 1), 5'(width - 1), table_orient[index], table_mb[index], tag};
    outcome.words[0] = outcome.header;
    for (int b = 0; b < length_beats && b < 9; b++) begin
      word = '0;
      for (int f = 0; f < 4; f++) begin
        if (4 * b + f < passes) begin
          word[16 * f +: 16] = 16'(lengths[4 * b + f]);
        end
      end
      outcome.words[1 + b] = word;
    end
    outcome.first_data_beat = beats.size() + 2 + length_beats;

    if (outcome.fill || outcome.drop) begin
      fill_order.push_back(outcome_count());
    end
    if (!outcome.fill) begin
      record_order.push_back(outcome_count());
    end
    outcomes.push_back(outcome);
    block_data.push_back(data);

    for (int b = 0; b < sent; b++) begin
      push_beat(packet[b], b == sent - 1);
    end
  endtask

  function automatic int outcome_count();
    return outcomes.size();
  endfunction

  // A valid entry with the given plane count, or -1
  function automatic int find_entry(int low, int high);
    for (int tries = 0; tries < 200; tries++) begin
      int index;
      index = $urandom_range(0, 63);
      if (table_valid[index] && (table_mb[index] >= low) && (table_mb[index] <= high)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Twelve coded planes and 34 passes, the most lengths a block can carry
  task automatic add_long_block(int total_bytes);
    int index;
    index = find_entry(12, 31);
    if (index >= 0) begin
      add_block(index, table_mb[index] - 12, 0, 34, total_bytes, 1'b0, 0, 0);
    end
  endtask

  task automatic add_good_block(int total_bytes, int passes_wanted);
    int index;
    int planes;
    int passes;
    int zero_planes;
    index = find_entry(1, 31);
    if (index < 0) begin
      return;
    end
    zero_planes = (table_mb[index] > 12) ? table_mb[index] - $urandom_range(1, 12) :
                                           $urandom_range(0, table_mb[index] - 1);
    planes = table_mb[index] - zero_planes;
    passes = (passes_wanted > 0) ? passes_wanted : $urandom_range(1, 3 * planes - 2);
    if (passes > 3 * planes - 2) begin
      passes = 3 * planes - 2;
    end
    add_block(index, zero_planes, 2 * $urandom_range(0, 31), passes, total_bytes, 1'b0, 0, 0);
  endtask

  task automatic add_bad_block(int kind);
    int index;
    int zero_planes;
    int planes;
    int passes;
    index = find_entry(1, 31);
    if (index < 0) begin
      return;
    end
    zero_planes = (table_mb[index] > 12) ? table_mb[index] - $urandom_range(1, 12) :
                                           $urandom_range(0, table_mb[index] - 1);
    planes = table_mb[index] - zero_planes;
    passes = $urandom_range(1, 3 * planes - 2);
    case (kind)
      0: begin
        for (int tries = 0; tries < 64; tries++) begin
          index = $urandom_range(0, 63);
          if (!table_valid[index]) begin
            break;
          end
        end
        add_block(index, 0, 0, 1, 8, 1'b0, 0, 0);
      end
      1: add_block(index, zero_planes, 1, passes, 16, 1'b0, 0, 0);
      2: add_block(index, table_mb[index] + 1 > 31 ? 31 : table_mb[index] + 1, 0, 1, 8, 1'b0, 0, 0);
      3: begin
        index = find_entry(13, 31);
        if (index >= 0) begin
          add_block(index, $urandom_range(0, table_mb[index] - 13), 0, 1, 8, 1'b0, 0, 0);
        end
      end
      4: add_block(index, table_mb[index], 0, $urandom_range(1, 3), 8, 1'b0, 0, 0);
      5: add_block(index, zero_planes, 0, 3 * planes - 1 + $urandom_range(0, 3), 40, 1'b0, 0, 0);
      6: add_block(index, zero_planes, 0, passes, 2049 + $urandom_range(0, 500), 1'b0, 0, 0);
      7: add_block(index, zero_planes, 0, passes, $urandom_range(0, 100), 1'b1, 0, 0);
      8: add_block(index, zero_planes, 0, passes, $urandom_range(1, 300), 1'b0,
                   $urandom_range(1, 2 + (passes + 3) / 4 + ($urandom_range(1, 300) + 7) / 8 - 1), 0);
      9: add_block(index, zero_planes, 0, passes, $urandom_range(0, 300), 1'b0, 0, $urandom_range(1, 3));
      10: add_block(index, zero_planes, 0, 0, 0, 1'b0, 0, $urandom_range(1, 2));
      11: add_block(index, zero_planes, 0, passes, 0, 1'b0, 0, $urandom_range(1, 2));
      12: add_block(index, zero_planes, 0, 0, 0, 1'b0, 1, 0);
      13: add_block(index, zero_planes, 0, 0, 0, 1'b0, 0, 0);
      default: add_block(index, zero_planes, 0, passes, 1 + $urandom_range(0, 1200), 1'b0,
                         3 + (passes + 3) / 4 + $urandom_range(0, 3), 0);
    endcase
  endtask

  // ==========================================================================
  // Input FIFO model
  // ==========================================================================

  int  beat_pointer = 0;
  int  valid_percent = 100;

  always @(posedge clk) begin
    if (!rst && rd_valid && rd_ready) begin
      beat_pointer <= beat_pointer + 1;
    end
  end

  always_comb begin
    rd_data = (beat_pointer < beats.size()) ? beats[beat_pointer] : 65'd0;
  end

  always @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      int next_pointer;
      next_pointer = beat_pointer + ((rd_valid && rd_ready) ? 1 : 0);
      if (rd_valid && !rd_ready) begin
        rd_valid <= 1'b1;
      end else begin
        rd_valid <= (next_pointer < beats.size()) && ($urandom_range(1, 100) <= valid_percent);
      end
    end
  end

  // ==========================================================================
  // Controller model
  // ==========================================================================

  bit          slot_busy [8];
  int          free_timer [8];
  int          grant_wait = 0;
  int          alloc_count = 0;
  int          resolve_count = 0;
  int          grant_lane [$];
  int          grant_slot [$];
  int          grant_two [$];

  always @(posedge clk) begin
    if (rst) begin
      alloc_gnt  <= 1'b0;
      alloc_lane <= '0;
      alloc_slot <= 1'b0;
      foreach (slot_busy[s]) begin
        slot_busy[s]  = 1'b0;
        free_timer[s] = 0;
      end
    end else begin
      alloc_gnt <= 1'b0;

      // Delayed release after a fill, as the decode and assembly would
      for (int s = 0; s < 8; s++) begin
        if (free_timer[s] > 0) begin
          free_timer[s]--;
          if (free_timer[s] == 0) begin
            slot_busy[s] = 1'b0;
          end
        end
      end

      if (alloc_req && alloc_gnt) begin
        int index;
        index = fill_order[alloc_count];
        if (alloc_two !== outcomes[index].two) begin
          $display("ERROR: block %0d alloc_two %0b, expected %0b", index, alloc_two, outcomes[index].two);
          errors++;
        end
        slot_busy[2 * alloc_lane + alloc_slot] = 1'b1;
        if (alloc_two) begin
          slot_busy[2 * alloc_lane + 1] = 1'b1;
        end
        grant_lane.push_back(alloc_lane);
        grant_slot.push_back(alloc_slot);
        grant_two.push_back(alloc_two);
        alloc_count++;
        grant_wait = $urandom_range(0, 6);
      end else if (alloc_req) begin
        if (grant_wait > 0) begin
          grant_wait--;
        end else begin
          int start;
          start = $urandom_range(0, 3);
          for (int step = 0; step < 4; step++) begin
            int lane;
            lane = (start + step) % 4;
            if (alloc_two && !slot_busy[2 * lane] && !slot_busy[2 * lane + 1]) begin
              alloc_gnt  <= 1'b1;
              alloc_lane <= 2'(lane);
              alloc_slot <= 1'b0;
              break;
            end else if (!alloc_two && (!slot_busy[2 * lane] || !slot_busy[2 * lane + 1])) begin
              alloc_gnt  <= 1'b1;
              alloc_lane <= 2'(lane);
              alloc_slot <= slot_busy[2 * lane];
              break;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pass table and byte buffer models
  // ==========================================================================

  logic [63:0] pt_memory [128];
  logic [63:0] bb_memory [NUM_LANES][256];
  int          ready_percent = 100;

  always @(posedge clk) begin
    pt_wr_ready <= $urandom_range(1, 100) <= ready_percent;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bb_in_ready[lane] <= $urandom_range(1, 100) <= ready_percent;
    end
    if (!rst && pt_wr_valid && pt_wr_ready) begin
      pt_memory[pt_wr_addr] <= pt_wr_data;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (!rst && bb_in_valid[lane] && bb_in_ready[lane]) begin
        bb_memory[lane][bb_in_addr] <= bb_in_data;
      end
    end
  end

  // Writes must stay inside the context and slot of the block being filled.
  always @(posedge clk) begin
    if (!rst && pt_wr_valid && pt_wr_ready && (grant_lane.size() > 0)) begin
      if ((pt_wr_addr[6:4] != {2'(grant_lane[$]), 1'(grant_slot[$])}) || (pt_wr_addr[3:0] > 4'd9)) begin
        $display("ERROR: pass table write to %0d outside context %0d", pt_wr_addr,
                 2 * grant_lane[$] + grant_slot[$]);
        errors++;
      end
    end
    if ($countones(bb_in_valid) > 1) begin
      $display("ERROR: byte buffer valid on more than one lane");
      errors++;
    end
  end

  // ==========================================================================
  // Fill checks
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst && (fill_done || fill_drop)) begin
      int index;
      int lane;
      int slot;
      int base;
      if (fill_done && fill_drop) begin
        $display("ERROR: fill_done and fill_drop together");
        errors++;
      end
      if (resolve_count >= alloc_count) begin
        $display("ERROR: fill event without an allocation");
        errors++;
      end else begin
        index = fill_order[resolve_count];
        lane  = grant_lane[resolve_count];
        slot  = grant_slot[resolve_count];
        if ((fill_lane != 2'(lane)) || (fill_slot != 1'(slot)) || (fill_two != 1'(grant_two[resolve_count]))) begin
          $display("ERROR: block %0d fill reports lane %0d slot %0d two %0b, granted %0d %0d %0d",
                   index, fill_lane, fill_slot, fill_two, lane, slot, grant_two[resolve_count]);
          errors++;
        end
        if (fill_drop) begin
          drops_seen++;
          if (!outcomes[index].drop) begin
            $display("ERROR: block %0d dropped, expected a fill", index);
            errors++;
          end
          slot_busy[2 * lane + slot] = 1'b0;
          if (grant_two[resolve_count]) begin
            slot_busy[2 * lane + 1] = 1'b0;
          end
        end else begin
          if (!outcomes[index].fill) begin
            $display("ERROR: block %0d filled, expected status %0d", index, outcomes[index].status);
            errors++;
          end
          for (int w = 0; w <= outcomes[index].word_count; w++) begin
            if (pt_memory[16 * (2 * lane + slot) + w] !== outcomes[index].words[w]) begin
              $display("ERROR: block %0d pass table word %0d = %h, expected %h", index, w,
                       pt_memory[16 * (2 * lane + slot) + w], outcomes[index].words[w]);
              errors++;
            end
          end
          base = grant_two[resolve_count] ? 0 : 128 * slot;
          for (int k = 0; k < outcomes[index].bytes; k++) begin
            if (bb_memory[lane][base + k / 8][8 * (k % 8) +: 8] !== block_data[index][k]) begin
              $display("ERROR: block %0d byte %0d = %h, expected %h", index, k,
                       bb_memory[lane][base + k / 8][8 * (k % 8) +: 8], block_data[index][k]);
              errors++;
              break;
            end
          end
          if (outcomes[index].bytes == 0) begin
            zero_byte_fills++;
          end else if (grant_two[resolve_count]) begin
            two_slot_fills++;
          end else begin
            one_slot_fills++;
          end
          free_timer[2 * lane + slot] = $urandom_range(1, 300);
          if (grant_two[resolve_count]) begin
            free_timer[2 * lane + 1] = free_timer[2 * lane + slot];
          end
        end
        resolve_count++;
      end
    end
  end

  // ==========================================================================
  // Bypass record checks
  // ==========================================================================

  int record_count = 0;
  int byp_stall = 0;

  always @(posedge clk) begin
    if (rst) begin
      byp_ready <= 1'b1;
    end else begin
      if (byp_stall > 0) begin
        byp_stall--;
        byp_ready <= 1'b0;
      end else if ($urandom_range(0, 99) < 3) begin
        byp_stall = $urandom_range(5, 60);
        byp_ready <= 1'b0;
      end else begin
        byp_ready <= 1'b1;
      end
      if (byp_valid && byp_ready) begin
        int index;
        if (record_count >= record_order.size()) begin
          $display("ERROR: unexpected record tag %h status %h", byp_tag, byp_status);
          errors++;
        end else begin
          index = record_order[record_count];
          if ((byp_tag !== outcomes[index].tag) || (byp_status !== outcomes[index].status)) begin
            $display("ERROR: record %0d (block %0d) tag %h status %h, expected tag %h status %h",
                     record_count, index, byp_tag, byp_status, outcomes[index].tag, outcomes[index].status);
            errors++;
          end
          status_seen[byp_status]++;
        end
        record_count++;
      end
    end
  end

  // ==========================================================================
  // Stall accounting
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst && rd_valid && !rd_ready) begin
      stall_cycles[dut.state]++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", break_mode));
    void'($urandom(seed));
    foreach (table_valid[i]) begin
      table_valid[i] = 1'b0;
    end

    // Directed opening: invalid entry, table load, one of each outcome
    add_block(5, 0, 0, 1, 8, 1'b0, 0, 0);
    add_config(0, 64, -1, 0);
    add_config(60, 10, -1, 1);
    add_config(3, 13, 1, 0);
    add_config(17, 5, -1, 2);
    add_config(9, 70, -1, 0);
    add_unknown(3);
    add_unknown(1);
    for (int kind = 0; kind <= 14; kind++) begin
      add_bad_block(kind);
    end
    add_good_block(0, 0);
    add_good_block(8, 1);
    add_good_block(1024, 0);
    add_good_block(1025, 0);
    add_good_block(2048, 0);
    for (int i = 0; i < 6; i++) begin
      add_long_block((i % 2) * 8);
    end

    // Random mix
    for (int packet = 0; packet < 400; packet++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 5) begin
        add_config($urandom_range(0, 63), $urandom_range(1, 64), ($urandom_range(0, 9) == 0) ? 0 : -1,
                   $urandom_range(0, 9) == 0);
      end else if (choice < 8) begin
        add_unknown($urandom_range(1, 4));
      end else if (choice < 40) begin
        add_bad_block($urandom_range(0, 14));
      end else if (choice < 50) begin
        add_good_block($urandom_range(1025, 2048), 0);
      end else begin
        add_good_block($urandom_range(0, 1024), 0);
      end
    end

    // A deliberately broken input: one data bit flipped after the expectation was made
    if (break_mode != 0) begin
      foreach (outcomes[i]) begin
        if (outcomes[i].fill && (outcomes[i].bytes > 0)) begin
          beats[outcomes[i].first_data_beat][0] ^= 1'b1;
          $display("NOTE: broken input, bit 0 of block %0d flipped", i);
          break;
        end
      end
    end

    // Released on a falling edge, so that no process races the gated flops at a rising edge
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Phases of input rate and port readiness
    cycles = 0;
    while ((beat_pointer < beats.size()) && (cycles < 400000)) begin
      if (cycles % 3000 == 0) begin
        valid_percent = (cycles % 9000 == 0) ? 100 : $urandom_range(30, 100);
        ready_percent = (cycles % 6000 == 0) ? 100 : $urandom_range(40, 100);
      end
      @(posedge clk);
      cycles++;
    end
    repeat (2000) @(posedge clk);

    // End checks
    if (beat_pointer != beats.size()) begin
      $display("ERROR: %0d of %0d beats consumed", beat_pointer, beats.size());
      errors++;
    end
    if (record_count != record_order.size()) begin
      $display("ERROR: %0d records, expected %0d", record_count, record_order.size());
      errors++;
    end
    if (resolve_count != fill_order.size()) begin
      $display("ERROR: %0d fills resolved, expected %0d", resolve_count, fill_order.size());
      errors++;
    end
    for (int entry = 0; entry < 64; entry++) begin
      if ((dut.entry_valid[entry] !== table_valid[entry]) ||
          (table_valid[entry] && ((dut.entry_mb[entry] !== table_mb[entry]) ||
                                  (dut.entry_orient[entry] !== table_orient[entry])))) begin
        $display("ERROR: subband entry %0d is %0b/%0d/%0d, expected %0b/%0d/%0d", entry, dut.entry_valid[entry],
                 dut.entry_mb[entry], dut.entry_orient[entry], table_valid[entry], table_mb[entry],
                 table_orient[entry]);
        errors++;
      end
    end
    foreach (status_seen[s]) begin
      if ((s <= 6) && (status_seen[s] == 0)) begin
        $display("ERROR: status %0d never seen", s);
        errors++;
      end
    end
    if ((one_slot_fills == 0) || (two_slot_fills == 0) || (zero_byte_fills == 0) || (drops_seen == 0)) begin
      $display("ERROR: a fill kind was never seen");
      errors++;
    end

    $display("packets: %0d blocks, %0d config, %0d unknown, %0d beats", outcomes.size(), config_packets,
             unknown_packets, beats.size());
    $display("records by status: 00:%0d 01:%0d 02:%0d 03:%0d 04:%0d 05:%0d 06:%0d", status_seen[0],
             status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5], status_seen[6]);
    $display("fills: %0d one-slot, %0d two-slot, %0d without bytes, %0d dropped", one_slot_fills,
             two_slot_fills, zero_byte_fills, drops_seen);
    $display("stall cycles: idle %0d, lengths %0d, alloc %0d, data %0d", stall_cycles[0], stall_cycles[3],
             stall_cycles[4], stall_cycles[5]);
    if (errors == 0) begin
      $display("PASS tb_ingest");
      $finish;
    end else begin
      $display("FAIL tb_ingest: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
