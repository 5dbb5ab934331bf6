// ----------------------------------------------------------------------------
// tb_assembler.sv - assembler unit testbench with port models
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_assembler;

  localparam int NUM_LANES   = 4;
  localparam int CUP_ENTRIES = 80;
  localparam int CUP_BYTES   = 8 * CUP_ENTRIES;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic                       byp_valid = 1'b0;
  logic                       byp_ready;
  logic [15:0]                byp_tag;
  logic [7:0]                 byp_status;
  logic                       rec_valid = 1'b0;
  logic                       rec_ready;
  logic [15:0]                rec_tag;
  logic [7:0]                 rec_status;
  logic                       ms_valid = 1'b0;
  logic                       ms_ready;
  logic [63:0]                ms_data;
  logic [3:0]                 ms_bytes;
  logic                       end_valid = 1'b0;
  logic                       end_ready;
  logic [1:0]                 end_lane;
  logic                       end_slot;
  logic [1:0]                 end_passes;
  logic [4:0]                 end_zero_planes;
  logic [11:0]                end_magsgn_len;
  logic [9:0]                 end_mel_len;
  logic [9:0]                 end_vlc_len;
  logic [9:0]                 end_sp_len;
  logic [9:0]                 end_mr_len;
  logic [NUM_LANES-1:0]       bb_asm_req;
  logic [7:0]                 bb_asm_addr;
  logic [NUM_LANES-1:0]       bb_asm_gnt;
  logic [NUM_LANES-1:0]       bb_asm_rvalid;
  logic [NUM_LANES-1:0][63:0] bb_asm_rdata;
  logic                       free_valid;
  logic [1:0]                 free_lane;
  logic                       free_slot;
  logic                       out_valid;
  logic                       out_ready;
  logic [65:0]                out_data;

  assembler #(
    .NUM_LANES   (NUM_LANES),
    .CUP_ENTRIES (CUP_ENTRIES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .byp_valid       (byp_valid),
    .byp_ready       (byp_ready),
    .byp_tag         (byp_tag),
    .byp_status      (byp_status),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_tag         (rec_tag),
    .rec_status      (rec_status),
    .ms_valid        (ms_valid),
    .ms_ready        (ms_ready),
    .ms_data         (ms_data),
    .ms_bytes        (ms_bytes),
    .end_valid       (end_valid),
    .end_ready       (end_ready),
    .end_lane        (end_lane),
    .end_slot        (end_slot),
    .end_passes      (end_passes),
    .end_zero_planes (end_zero_planes),
    .end_magsgn_len  (end_magsgn_len),
    .end_mel_len     (end_mel_len),
    .end_vlc_len     (end_vlc_len),
    .end_sp_len      (end_sp_len),
    .end_mr_len      (end_mr_len),
    .bb_asm_req      (bb_asm_req),
    .bb_asm_addr     (bb_asm_addr),
    .bb_asm_gnt      (bb_asm_gnt),
    .bb_asm_rvalid   (bb_asm_rvalid),
    .bb_asm_rdata    (bb_asm_rdata),
    .free_valid      (free_valid),
    .free_lane       (free_lane),
    .free_slot       (free_slot),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data)
  );

  // ==========================================================================
  // Test state
  // ==========================================================================

  typedef struct {
    logic [15:0] tag;
    logic [7:0]  status;
    int          lane;
    int          slot;
    int          passes;
    int          zero_planes;
    int          magsgn;
    int          mel;
    int          vlc;
    int          sp;
    int          mr;
  } record_t;

  record_t     enc_records [$];
  logic [7:0]  enc_magsgn [$][$];
  logic [7:0]  enc_slot_image [$][$];
  logic [15:0] byp_tags [$];
  logic [7:0]  byp_statuses [$];

  logic [63:0] bb_memory [NUM_LANES][256];
  bit          slot_busy [2 * NUM_LANES];

  int          errors = 0;
  int          break_mode = 0;
  int          seed = 1;
  int          enc_checked = 0;
  int          byp_checked = 0;
  int          free_count = 0;
  int          ready_percent = 100;
  int          grant_percent = 100;
  int          longest_stall = 0;
  int          records_between = 0;
  int          beats_out = 0;

  // ==========================================================================
  // Record generation
  // ==========================================================================

  task automatic add_encoder_record(int magsgn, int mel, int vlc, int sp, int mr);
    record_t    record;
    logic [7:0] bytes [$];
    logic [7:0] image [$];
    record.tag         = 16'($urandom_range(0, 32767));
    record.status      = ($urandom_range(0, 3) == 0) ? 8'h10 : 8'h00;
    record.lane        = 0;
    record.slot        = 0;
    record.passes      = $urandom_range(1, 3);
    record.zero_planes = $urandom_range(0, 31);
    record.magsgn      = magsgn;
    record.mel         = mel;
    record.vlc         = vlc;
    record.sp          = sp;
    record.mr          = mr;
    for (int k = 0; k < magsgn; k++) begin
      bytes.push_back(8'($urandom()));
    end
    for (int k = 0; k < 1024; k++) begin
      image.push_back(8'($urandom()));
    end
    enc_records.push_back(record);
    enc_magsgn.push_back(bytes);
    enc_slot_image.push_back(image);
  endtask

  function automatic int random_length(int high);
    case ($urandom_range(0, 3))
      0: return 0;
      1: return $urandom_range(1, 9);
      default: return $urandom_range(0, high);
    endcase
  endfunction

  task automatic add_random_record();
    int mel;
    int vlc;
    int sp;
    int mr;
    mel = random_length(CUP_BYTES / 2);
    vlc = random_length(CUP_BYTES - mel);
    if (mel + vlc > CUP_BYTES) begin
      vlc = CUP_BYTES - mel;
    end
    sp = random_length(1024 - CUP_BYTES);
    mr = random_length(1024 - CUP_BYTES - sp);
    if (sp + mr > 1024 - CUP_BYTES) begin
      mr = 1024 - CUP_BYTES - sp;
    end
    add_encoder_record(random_length(1500), mel, vlc, sp, mr);
  endtask

  // ==========================================================================
  // Expected beats of an encoder record
  // ==========================================================================

  function automatic void expected_beats(int index, ref logic [65:0] beats [$]);
    record_t    record;
    logic [7:0] bytes [$];
    logic [63:0] word;
    int          base;
    record = enc_records[index];
    bytes  = enc_magsgn[index];
    for (int k = 0; k < record.mel; k++) begin
      bytes.push_back(enc_slot_image[index][k]);
    end
    for (int k = CUP_BYTES - record.vlc; k < CUP_BYTES; k++) begin
      bytes.push_back(enc_slot_image[index][k]);
    end
    for (int k = CUP_BYTES; k < CUP_BYTES + record.sp; k++) begin
      bytes.push_back(enc_slot_image[index][k]);
    end
    for (int k = 1024 - record.mr; k < 1024; k++) begin
      bytes.push_back(enc_slot_image[index][k]);
    end
    beats.delete();
    beats.push_back({2'b00, 40'd0, record.status, record.tag});
    for (int b = 0; b < (bytes.size() + 7) / 8; b++) begin
      for (int k = 0; k < 8; k++) begin
        word[8 * k +: 8] = (8 * b + k < bytes.size()) ? bytes[8 * b + k] : 8'd0;
      end
      beats.push_back({2'b00, word});
    end
    word = '0;
    word[15:0]  = 16'(record.magsgn + record.mel + record.vlc);
    word[31:16] = 16'(record.sp + record.mr);
    word[39:32] = 8'(record.passes);
    word[47:40] = 8'(record.zero_planes);
    word[63:48] = record.tag;
    beats.push_back({2'b01, word});
  endfunction

  // ==========================================================================
  // Encoder model
  // ==========================================================================

  // Drivers change their signals at the falling edge and sample ready a little later, once the
  // DUT outputs have settled on the new inputs.
  task automatic idle_cycles(int most);
    repeat ($urandom_range(0, most)) @(negedge clk);
  endtask

  task automatic run_encoder();
    foreach (enc_records[index]) begin
      record_t record;
      int      lane;
      int      slot;
      int      sent;

      // Slot of a finished block, free since its last record
      do begin
        @(negedge clk);
        lane = $urandom_range(0, NUM_LANES - 1);
        slot = $urandom_range(0, 1);
      end while (slot_busy[2 * lane + slot]);
      slot_busy[2 * lane + slot] = 1'b1;
      enc_records[index].lane = lane;
      enc_records[index].slot = slot;
      record = enc_records[index];
      for (int k = 0; k < 1024; k++) begin
        bb_memory[lane][128 * slot + k / 8][8 * (k % 8) +: 8] = enc_slot_image[index][k];
      end
      if ((break_mode != 0) && (index == 4)) begin
        bb_memory[lane][128 * slot + (CUP_BYTES - 1) / 8][63:56] ^= 8'h01;
        $display("NOTE: broken input, last VLC byte of record %0d flipped", index);
      end

      idle_cycles(4);
      rec_valid  = 1'b1;
      rec_tag    = record.tag;
      rec_status = record.status;
      #0.1;
      while (!rec_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      rec_valid  = 1'b0;

      sent = 0;
      while (sent < record.magsgn) begin
        int count;
        count = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 8) : 8;
        if (count > record.magsgn - sent) begin
          count = record.magsgn - sent;
        end
        if ($urandom_range(0, 4) == 0) begin
          ms_valid = 1'b0;
          idle_cycles(3);
        end
        ms_valid = 1'b1;
        ms_bytes = 4'(count);
        ms_data  = {$urandom(), $urandom()};
        for (int k = 0; k < count; k++) begin
          ms_data[8 * k +: 8] = enc_magsgn[index][sent + k];
        end
        #0.1;
      while (!ms_ready) begin
        @(negedge clk);
        #0.1;
      end
        @(negedge clk);
        sent += count;
      end
      ms_valid = 1'b0;

      idle_cycles(3);
      end_valid       = 1'b1;
      end_lane        = 2'(lane);
      end_slot        = 1'(slot);
      end_passes      = 2'(record.passes);
      end_zero_planes = 5'(record.zero_planes);
      end_magsgn_len  = 12'(record.magsgn);
      end_mel_len     = 10'(record.mel);
      end_vlc_len     = 10'(record.vlc);
      end_sp_len      = 10'(record.sp);
      end_mr_len      = 10'(record.mr);
      #0.1;
      while (!end_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      end_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Bypass source
  // ==========================================================================

  task automatic run_bypass(int count);
    for (int i = 0; i < count; i++) begin
      idle_cycles(($urandom_range(0, 3) == 0) ? 200 : 20);
      @(negedge clk);
      byp_valid  = 1'b1;
      byp_tag    = byp_tags[i];
      byp_status = byp_statuses[i];
      #0.1;
      while (!byp_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      byp_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Byte buffer read port model
  // ==========================================================================

  logic [NUM_LANES-1:0] grant_chance;
  logic [NUM_LANES-1:0] read_stage;
  logic [7:0]           read_addr [NUM_LANES];
  logic [NUM_LANES-1:0] held_req;
  logic [7:0]           held_addr;

  assign bb_asm_gnt = bb_asm_req & grant_chance;

  always @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      grant_chance[lane] <= $urandom_range(1, 100) <= grant_percent;
    end
    if (rst) begin
      read_stage    <= '0;
      bb_asm_rvalid <= '0;
      held_req      <= '0;
    end else begin
      read_stage    <= bb_asm_gnt;
      bb_asm_rvalid <= read_stage;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (bb_asm_gnt[lane]) begin
          read_addr[lane] <= bb_asm_addr;
        end
        if (read_stage[lane]) begin
          bb_asm_rdata[lane] <= bb_memory[lane][read_addr[lane]];
        end else begin
          bb_asm_rdata[lane] <= {$urandom(), $urandom()};
        end
      end

      // A request is held, with its address, until granted
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (held_req[lane] && (!bb_asm_req[lane] || (bb_asm_addr != held_addr))) begin
          $display("ERROR: lane %0d read request dropped or changed before its grant", lane);
          errors++;
        end
      end
      held_req  <= bb_asm_req & ~bb_asm_gnt;
      held_addr <= bb_asm_addr;
      if ($countones(bb_asm_req) > 1) begin
        $display("ERROR: read requests to more than one lane");
        errors++;
      end
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  logic [65:0] record_beats [$];
  logic [65:0] expect_beats [$];
  int          open_free [$];
  int          stall = 0;
  int          stall_length = 0;

  always @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b1;
    end else begin
      if (stall > 0) begin
        stall--;
        out_ready <= 1'b0;
      end else if ($urandom_range(0, 999) < 4) begin
        stall = $urandom_range(50, 600);
        if (stall > longest_stall) begin
          longest_stall = stall;
        end
        out_ready <= 1'b0;
      end else begin
        out_ready <= $urandom_range(1, 100) <= ready_percent;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      beats_out++;
      record_beats.push_back(out_data);
      if (out_data[65]) begin
        $display("ERROR: tuser set on an output beat");
        errors++;
      end
      if (out_data[64]) begin
        check_record();
        record_beats.delete();
      end
    end
  end

  task automatic check_record();
    logic [15:0] tag;
    tag = record_beats[0][15:0];
    if (tag[15]) begin
      if ((byp_checked >= byp_tags.size()) ||
          (record_beats.size() != 2) ||
          (record_beats[0] != {2'b00, 40'd0, byp_statuses[byp_checked], byp_tags[byp_checked]}) ||
          (record_beats[1] != {2'b01, byp_tags[byp_checked], 48'd0})) begin
        $display("ERROR: bypass record %0d wrong: %0d beats, header %h", byp_checked, record_beats.size(),
                 record_beats[0]);
        errors++;
      end
      byp_checked++;
      records_between++;
    end else begin
      if (enc_checked >= enc_records.size()) begin
        $display("ERROR: unexpected encoder record with tag %h", tag);
        errors++;
      end else begin
        expected_beats(enc_checked, expect_beats);
        if (record_beats.size() != expect_beats.size()) begin
          $display("ERROR: encoder record %0d has %0d beats, expected %0d (ms %0d mel %0d vlc %0d sp %0d mr %0d)",
                   enc_checked, record_beats.size(), expect_beats.size(), enc_records[enc_checked].magsgn,
                   enc_records[enc_checked].mel, enc_records[enc_checked].vlc, enc_records[enc_checked].sp,
                   enc_records[enc_checked].mr);
          errors++;
        end else begin
          foreach (expect_beats[b]) begin
            if (record_beats[b] !== expect_beats[b]) begin
              $display("ERROR: encoder record %0d beat %0d = %h, expected %h (ms %0d mel %0d vlc %0d sp %0d mr %0d)",
                       enc_checked, b, record_beats[b], expect_beats[b], enc_records[enc_checked].magsgn,
                       enc_records[enc_checked].mel, enc_records[enc_checked].vlc, enc_records[enc_checked].sp,
                       enc_records[enc_checked].mr);
              errors++;
              break;
            end
          end
        end
        open_free.push_back(enc_checked);
      end
      enc_checked++;
    end
  endtask

  // The slot comes back after the trailer of its record has been accepted.
  always @(posedge clk) begin
    if (!rst && free_valid) begin
      if (open_free.size() == 0) begin
        $display("ERROR: slot release before the trailer of its record");
        errors++;
      end else begin
        int index;
        index = open_free.pop_front();
        if ((free_lane != 2'(enc_records[index].lane)) || (free_slot != 1'(enc_records[index].slot))) begin
          $display("ERROR: record %0d released lane %0d slot %0d, expected lane %0d slot %0d", index,
                   free_lane, free_slot, enc_records[index].lane, enc_records[index].slot);
          errors++;
        end
        slot_busy[2 * enc_records[index].lane + enc_records[index].slot] = 1'b0;
        free_count++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int byp_count;
    int cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", break_mode));
    void'($urandom(seed));

    // Every mix of empty and present streams, then odd alignments and full regions
    for (int mask = 0; mask < 32; mask++) begin
      add_encoder_record(mask[0] ? $urandom_range(1, 40) : 0, mask[1] ? $urandom_range(1, 20) : 0,
                         mask[2] ? $urandom_range(1, 20) : 0, mask[3] ? $urandom_range(1, 20) : 0,
                         mask[4] ? $urandom_range(1, 20) : 0);
    end
    add_encoder_record(4095, CUP_BYTES - 1, 1, 1, 1024 - CUP_BYTES - 1);
    add_encoder_record(1, 1, CUP_BYTES - 1, 1024 - CUP_BYTES - 1, 1);
    add_encoder_record(0, CUP_BYTES, 0, 0, 1024 - CUP_BYTES);
    add_encoder_record(7, 0, CUP_BYTES, 1024 - CUP_BYTES, 0);
    for (int i = 0; i < 120; i++) begin
      add_random_record();
    end

    byp_count = 60;
    for (int i = 0; i < byp_count; i++) begin
      byp_tags.push_back(16'(32768 + $urandom_range(0, 32767)));
      byp_statuses.push_back(8'($urandom_range(0, 6)));
    end
    foreach (slot_busy[s]) begin
      slot_busy[s] = 1'b0;
    end

    repeat (5) @(posedge clk);
    rst = 1'b0;

    fork
      run_encoder();
      run_bypass(byp_count);
      begin
        cycles = 0;
        while (((enc_checked < enc_records.size()) || (byp_checked < byp_count)) && (cycles < 2000000)) begin
          if (cycles % 2000 == 0) begin
            ready_percent = (cycles % 8000 == 0) ? 100 : $urandom_range(20, 100);
            grant_percent = (cycles % 6000 == 0) ? 100 : $urandom_range(10, 100);
          end
          @(posedge clk);
          cycles++;
        end
      end
    join_any
    wait ((enc_checked >= enc_records.size()) && (byp_checked >= byp_count) || (cycles >= 2000000));
    repeat (20) @(posedge clk);

    if (enc_checked != enc_records.size()) begin
      $display("ERROR: %0d of %0d encoder records received", enc_checked, enc_records.size());
      errors++;
    end
    if (byp_checked != byp_count) begin
      $display("ERROR: %0d of %0d bypass records received", byp_checked, byp_count);
      errors++;
    end
    if (free_count != enc_records.size()) begin
      $display("ERROR: %0d slot releases, expected %0d", free_count, enc_records.size());
      errors++;
    end

    $display("records: %0d encoder, %0d bypass, %0d beats, %0d cycles, longest output stall %0d",
             enc_checked, byp_checked, beats_out, cycles, longest_stall);
    if (errors == 0) begin
      $display("PASS tb_assembler");
      $finish;
    end else begin
      $display("FAIL tb_assembler: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
