// ----------------------------------------------------------------------------
// rizhao_htx_tb.sv - self-checking top-level testbench of rizhao_htx
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rizhao_htx_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          LANES          = 4;
  localparam logic [65:0] ABORT_BEAT     = {1'b1, 1'b1, 64'd0};
  localparam int          WINDOW_MARGIN  = 8;
  localparam int          CLOSING_EDGES  = 5;
  localparam int          REOPEN_FIRST   = 10;
  localparam int          REOPEN_LAST    = 15;
  localparam int          DRAIN_EDGES    = 1000;
  localparam int          DERIVED_TAG    = 16'hfd00;
  localparam int          TIMED_QUIET    = 64;
  localparam int          MAGREF_STRIPE_CYCLES = 4;
  localparam int          MAGREF_FIXED_CYCLES  = 64;

  localparam int RESET_NONE    = 0;
  localparam int CORE_INPUT    = 1;
  localparam int CORE_OUTPUT   = 2;
  localparam int FABRIC_INPUT  = 3;
  localparam int FABRIC_OUTPUT = 4;

  localparam int CLOSE_IDLE   = 0;
  localparam int CLOSE_WINDOW = 1;
  localparam int CLOSE_HELD   = 2;
  localparam int CLOSE_ABORT  = 3;
  localparam int CLOSE_QUIET  = 4;
  localparam int CLOSE_DONE   = 5;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string test_name      = "workload";
  string case_root      = "tests/cases";
  string primary_set    = "";
  string second_set     = "";
  string derived_source = "";
  string phase          = "loading case files";
  int    seed           = 1;
  int    block_first    = 0;
  int    block_limit    = 0;
  int    timeout_us     = 4000;
  int    max_errors     = 1;
  int    error_count    = 0;
  int    stall_limit    = 100000;
  int    reset_percent  = 40;
  int    reset_cycles   = 40;
  int    reset_kind     = RESET_NONE;
  bit    figures_wanted = 1'b0;
  bit    reset_bypassed = 1'b0;
  bit    short_over     = 1'b0;
  bit    timed          = 1'b0;

  // chances are in 1/1024 per cycle or per beat
  int source_gap_chance = 0;
  int source_gap_max    = 1;
  int sink_low_chance   = 0;
  int sink_low_max      = 1;
  int sink_stall_chance = 0;
  int sink_stall_min    = 1;
  int sink_stall_max    = 1;

  bit failed         = 1'b0;
  bit finished       = 1'b0;
  bit checks_enabled = 1'b0;
  bit reset_seen     = 1'b0;

  // with +max_errors above 1 the run goes on after a wrong record, to list more of them
  function automatic void fail(string message);
    if (!failed) begin
      error_count++;
      $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime);
      if (error_count >= max_errors) begin
        failed = 1'b1;
        $finish;
      end
    end
  endfunction

  function automatic void fail_stop(string message);
    max_errors = 1;
    fail(message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic    core_clk      = 1'b0;
  logic    fabric_clk    = 1'b0;
  realtime core_period   = 1.111;
  realtime fabric_period = 1.666;
  longint  core_cycles   = 0;
  longint  fabric_cycles = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // fabric_clk starts with an offset so that the two clocks keep no fixed phase
  initial begin
    #0.377;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        core_rst_n    = 1'b1;
  logic        fabric_rst_n  = 1'b1;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  logic        m_axis_tready = 1'b0;
  logic        test_mode     = 1'b0;
  wire  [15:0] scan_out;

  rizhao_htx dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  axis_checker #(.PORT("s_axis")) u_input_checker (
    .clk    (fabric_clk),
    .rst_n  (fabric_rst_n),
    .enable (checks_enabled),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tlast  (s_axis_tlast),
    .tuser  (1'b0)
  );

  axis_checker #(.PORT("m_axis")) u_output_checker (
    .clk    (fabric_clk),
    .rst_n  (fabric_rst_n),
    .enable (checks_enabled),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tdata  (m_axis_tdata),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [64:0] in_beats[$];          // {tlast, tdata}
  bit          in_first[$];          // the beat opens a packet
  int          in_record[$];         // record number when the beat opens a code-block packet, else -1
  int          in_remaining[$];      // beats up to and including the packet's tlast
  bit          in_skipped[$];        // the beat belongs to a block left out of the run
  int          after_base   = 0;
  int          primary_end  = 0;

  logic [65:0] expect_beats[$];      // {tuser, tlast, tdata}
  int          record_start[$];
  int          record_length[$];
  int          record_tag[$];
  longint      record_mq[$];
  bit          record_allowed[$];
  bit          record_required[$];
  bit          record_received[$];
  longint      record_sent_cycle[$];  // core_clk cycle count at the handshake of the packet's first beat
  longint      record_done_cycle[$];  // core_clk cycle count at the handshake of the record's last beat
  int          tag_record[int];
  int          primary_records = 0;
  int          sent_blocks     = 0;
  int          required_left   = 0;

  logic [67:0] file_values[$];

  task automatic read_hex_file(string file);
    int          handle;
    int          code;
    logic [67:0] value;
    file_values.delete();
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail_stop({"cannot open the case file ", file});
      return;
    end
    forever begin
      code = $fscanf(handle, "%h", value);
      if (code != 1) break;
      file_values.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic load_set(string name);
    string       folder;
    logic [31:0] meta[4];
    int          beat_base;
    int          first_record;
    int          block_count;
    int          packet_start;
    bit          open;
    int          start;
    longint      mq_sum;

    folder = {case_root, "/", name, "/"};

    // counts
    read_hex_file({folder, "meta.hex"});
    if (failed) return;
    if (file_values.size() != 4) begin
      fail_stop($sformatf("%smeta.hex holds %0d lines, not 4", folder, file_values.size()));
      return;
    end
    foreach (meta[i]) meta[i] = file_values[i][31:0];

    // input beats and their packets
    read_hex_file({folder, "in.hex"});
    if (failed) return;
    if (file_values.size() != meta[0] || meta[0] == 0) begin
      fail_stop($sformatf("%sin.hex holds %0d beats, meta.hex gives %0d", folder, file_values.size(), meta[0]));
      return;
    end
    beat_base    = in_beats.size();
    first_record = record_tag.size();
    block_count  = 0;
    open         = 1'b0;
    packet_start = beat_base;
    foreach (file_values[i]) begin
      in_beats.push_back(file_values[i][64:0]);
      in_first.push_back(!open);
      in_remaining.push_back(0);
      in_skipped.push_back(1'b0);
      if (!open && file_values[i][7:0] == 8'h02) begin
        in_record.push_back(first_record + block_count);
        block_count++;
      end else begin
        in_record.push_back(-1);
      end
      if (!open) packet_start = beat_base + i;
      open = !file_values[i][64];
      if (file_values[i][64]) begin
        for (int j = packet_start; j <= beat_base + i; j++) in_remaining[j] = beat_base + i - j + 1;
      end
    end
    if (open) begin
      fail_stop($sformatf("%sin.hex ends inside a packet", folder));
      return;
    end

    // expected records
    read_hex_file({folder, "expect.hex"});
    if (failed) return;
    if (file_values.size() != meta[1]) begin
      fail_stop($sformatf("%sexpect.hex holds %0d beats, meta.hex gives %0d", folder, file_values.size(), meta[1]));
      return;
    end
    start = expect_beats.size();
    foreach (file_values[i]) begin
      expect_beats.push_back(file_values[i][65:0]);
      if (file_values[i][65]) begin
        fail_stop($sformatf("%sexpect.hex line %0d has tuser set", folder, i + 1));
        return;
      end
      if (file_values[i][64]) begin
        record_start.push_back(start);
        record_length.push_back(expect_beats.size() - start);
        record_tag.push_back(int'(expect_beats[start][15:0]));
        start = expect_beats.size();
      end
    end
    if (start != expect_beats.size()) begin
      fail_stop($sformatf("%sexpect.hex ends inside a record", folder));
      return;
    end
    if (record_tag.size() - first_record != meta[2] || block_count != meta[2]) begin
      fail_stop($sformatf("%s: %0d records and %0d code-block packets, meta.hex gives %0d", folder,
                     record_tag.size() - first_record, block_count, meta[2]));
      return;
    end

    // blocks
    read_hex_file({folder, "blocks.hex"});
    if (failed) return;
    if (file_values.size() != meta[2]) begin
      fail_stop($sformatf("%sblocks.hex holds %0d lines, meta.hex gives %0d", folder, file_values.size(), meta[2]));
      return;
    end
    mq_sum = 0;
    foreach (file_values[i]) begin
      int record;
      record = first_record + i;
      record_mq.push_back(longint'(file_values[i][31:0]));
      mq_sum += longint'(file_values[i][31:0]);
      if (int'(file_values[i][47:32]) != record_tag[record] ||
          int'(expect_beats[record_start[record] + record_length[record] - 1][63:48]) != record_tag[record]) begin
        fail_stop($sformatf("%s: block %0d has tag 0x%04h in blocks.hex, header and trailer tags 0x%04h and 0x%04h",
                       folder, i, file_values[i][47:32], record_tag[record],
                       expect_beats[record_start[record] + record_length[record] - 1][63:48]));
        return;
      end
      if (tag_record.exists(record_tag[record])) begin
        fail_stop($sformatf("%s: tag 0x%04h is used twice", folder, record_tag[record]));
        return;
      end
      tag_record[record_tag[record]] = record;
      record_allowed.push_back(1'b1);
      record_required.push_back(1'b0);
      record_received.push_back(1'b0);
      record_sent_cycle.push_back(-1);
      record_done_cycle.push_back(-1);
    end
    if (mq_sum != longint'(meta[3])) begin
      fail_stop($sformatf("%s: blocks.hex sums to %0d MQ symbols, meta.hex gives %0d", folder, mq_sum, meta[3]));
      return;
    end
    $display("case set %s: %0d input beats, %0d records, %0d MQ symbols", name, meta[0], meta[2], mq_sum);
  endtask

  // ==========================================================================
  // Derived error packets
  // ==========================================================================
  // Cut or stretched copies of good blocks. Their records hold just the status and the tag, so the bench makes them.
  int derived_count = 0;

  function automatic void add_packet(logic [64:0] beats[$], bit with_record, logic [7:0] status);
    int record;
    int tag;
    record = with_record ? record_tag.size() : -1;
    foreach (beats[i]) begin
      in_beats.push_back({i == beats.size() - 1, beats[i][63:0]});
      in_first.push_back(i == 0);
      in_record.push_back(i == 0 ? record : -1);
      in_remaining.push_back(beats.size() - i);
      in_skipped.push_back(1'b0);
    end
    if (!with_record) return;

    tag = DERIVED_TAG + derived_count;
    derived_count++;
    in_beats[in_beats.size() - beats.size()][31:16] = 16'(tag);
    if (tag_record.exists(tag)) begin
      fail_stop($sformatf("derived packet tag 0x%04h is used by a case set", tag));
      return;
    end
    tag_record[tag] = record;
    record_start.push_back(expect_beats.size());
    record_length.push_back(2);
    record_tag.push_back(tag);
    record_mq.push_back(0);
    record_allowed.push_back(1'b1);
    record_required.push_back(1'b0);
    record_received.push_back(1'b0);
    record_sent_cycle.push_back(-1);
    record_done_cycle.push_back(-1);
    expect_beats.push_back({2'b00, 40'd0, status, 16'(tag)});
    expect_beats.push_back({2'b01, 16'(tag), 48'd0});
  endfunction

  task automatic add_derived_packets(string name);
    string       folder;
    logic [64:0] source[$];
    logic [64:0] beats[$];
    logic [7:0]  status[int];
    int          first;
    int          two_slot;
    int          plain;
    int          config_start;
    bit          open;

    folder = {case_root, "/", name, "/"};

    // status of every record by tag
    read_hex_file({folder, "expect.hex"});
    if (failed) return;
    open = 1'b0;
    foreach (file_values[i]) begin
      if (!open) status[int'(file_values[i][15:0])] = file_values[i][23:16];
      open = !file_values[i][64];
    end

    // packets of the set
    read_hex_file({folder, "in.hex"});
    if (failed) return;
    foreach (file_values[i]) source.push_back(file_values[i][64:0]);
    two_slot     = -1;
    plain        = -1;
    config_start = -1;
    first        = 0;
    for (int i = 0; i < source.size(); i++) begin
      if (source[i][64]) begin
        if (source[first][7:0] == 8'h01) begin
          if (config_start < 0) config_start = first;
          beats.delete();
          for (int j = first; j <= i; j++) beats.push_back(source[j]);
          add_packet(beats, 1'b0, 8'h00);
        end else if (source[first][7:0] == 8'h02 && i > first) begin
          int count;
          int length_beats;
          int total;
          bit good;
          count        = int'(source[first + 1][7:0]);
          length_beats = (count + 3) / 4;
          total        = 0;
          for (int pass = 0; pass < count && first + 2 + pass / 4 <= i; pass++) begin
            total += int'(source[first + 2 + pass / 4][16 * (pass % 4) +: 16]);
          end
          good = count > 0 && total > 0 && i - first + 1 == 2 + length_beats + (total + 7) / 8 &&
                 status.exists(int'(source[first][31:16])) &&
                 (status[int'(source[first][31:16])] == 8'h00 || status[int'(source[first][31:16])] == 8'h10);
          if (good && plain < 0) plain = first;
          if (good && total > 1024 && two_slot < 0) two_slot = first;
        end
        first = i + 1;
      end
    end
    if (config_start < 0 || plain < 0 || two_slot < 0) begin
      fail_stop($sformatf("%s lacks a configuration packet, a good block or a two-slot block", folder));
      return;
    end

    // configuration packet that ends on beat 0
    beats.delete();
    beats.push_back(source[config_start]);
    add_packet(beats, 1'b0, 8'h00);

    // two-slot block cut in mid data, then one beat long
    begin
      int length_beats;
      int data_beats;
      int total;
      length_beats = (int'(source[two_slot + 1][7:0]) + 3) / 4;
      total        = 0;
      for (int pass = 0; pass < int'(source[two_slot + 1][7:0]); pass++) begin
        total += int'(source[two_slot + 2 + pass / 4][16 * (pass % 4) +: 16]);
      end
      data_beats = (total + 7) / 8;
      beats.delete();
      for (int j = 0; j < 2 + length_beats + data_beats / 2; j++) beats.push_back(source[two_slot + j]);
      add_packet(beats, 1'b1, 8'h06);
      beats.delete();
      for (int j = 0; j < 2 + length_beats + data_beats; j++) beats.push_back(source[two_slot + j]);
      beats.push_back('0);
      add_packet(beats, 1'b1, 8'h06);
    end

    // block that ends on its last length beat, as it stands and with T over 2048 from its last pass
    begin
      int          count;
      int          last;
      int          field;
      logic [64:0] word;
      count = int'(source[plain + 1][7:0]);
      last  = 2 + (count - 1) / 4;
      field = (count - 1) % 4;
      beats.delete();
      for (int j = 0; j <= last; j++) beats.push_back(source[plain + j]);
      add_packet(beats, 1'b1, 8'h06);
      word = beats[last];
      word[16 * field +: 16] = 16'd2049;
      beats[last] = word;
      add_packet(beats, 1'b1, 8'h05);

      // T is known only at the last length beat, so a packet that ends before it is short (0x06)
      if (short_over && last >= 3) begin
        beats.delete();
        for (int j = 0; j < 3; j++) beats.push_back(source[plain + j]);
        beats[2][15:0] = 16'd2049;
        add_packet(beats, 1'b1, 8'h06);
      end

      // largest pass length, with the data beats that follow dropped
      beats.delete();
      for (int j = plain; j < source.size(); j++) begin
        beats.push_back(source[j]);
        if (source[j][64]) break;
      end
      word = beats[last];
      word[16 * field +: 16] = 16'hffff;
      beats[last] = word;
      add_packet(beats, 1'b1, 8'h05);
    end

    $display("derived from %s: %0d error packets", name, derived_count);
  endtask

  // ==========================================================================
  // Random streams
  // ==========================================================================
  int unsigned source_state = 32'h1234_5678;
  int unsigned sink_state   = 32'h9abc_def1;

  function automatic int unsigned source_random();
    source_state ^= source_state << 13;
    source_state ^= source_state >> 17;
    source_state ^= source_state << 5;
    return source_state;
  endfunction

  function automatic int unsigned sink_random();
    sink_state ^= sink_state << 13;
    sink_state ^= sink_state >> 17;
    sink_state ^= sink_state << 5;
    return sink_state;
  endfunction

  // ==========================================================================
  // Input stream source
  // ==========================================================================
  int     source_position    = 0;
  int     source_end         = 0;
  bit     source_enable      = 1'b0;
  bit     source_packet_open = 1'b0;
  bit     source_switch      = 1'b0;
  bit     source_restart     = 1'b0;
  bit     source_hold_new    = 1'b0;
  int     source_pause_at    = -1;
  int     source_gap         = 0;
  longint in_handshakes      = 0;
  longint last_progress      = 0;
  longint run_open_cycle     = -1;
  longint window_open_cycle  = -1;

  // With +timed the second set is sent one packet at a time: a packet starts once every earlier record has
  // arrived and both ports have been quiet for TIMED_QUIET fabric_clk cycles, with no input gaps and with
  // m_axis_tready held at 1, so that each record's latency is that of the block alone.
  int records_pending = 0;   // records of packets begun and not yet received

  function automatic bit timed_phase();
    return timed && source_position >= after_base;
  endfunction

  function automatic bit timed_hold();
    return timed_phase() && !source_packet_open &&
           (records_pending != 0 || record_open || fabric_cycles - last_progress < TIMED_QUIET);
  endfunction

  function automatic bit source_may_present();
    return source_enable && source_position < source_end && source_position != source_pause_at &&
           !(source_hold_new && !source_packet_open) && !timed_hold();
  endfunction

  always @(posedge fabric_clk) begin
    bit accepted;
    if (!failed) begin
      accepted = s_axis_tvalid && s_axis_tready;

      // beat taken
      if (accepted) begin
        in_handshakes++;
        last_progress = fabric_cycles;
        if (run_open_cycle < 0) run_open_cycle = core_cycles;
        if (in_first[source_position] && in_record[source_position] >= 0) begin
          record_sent_cycle[in_record[source_position]] = core_cycles;
          records_pending++;
        end
        source_packet_open = !in_beats[source_position][64];
        source_position++;
        while (source_position < source_end && in_skipped[source_position]) source_position++;
        if (source_gap_chance > 0 && !timed_phase() && source_random() % 1024 < source_gap_chance) begin
          source_gap = 1 + source_random() % source_gap_max;
        end
      end

      // the DMA is reset with the port, so it restarts from the second set at once
      if (source_restart) begin
        source_restart     = 1'b0;
        source_switch      = 1'b0;
        source_hold_new    = 1'b0;
        source_packet_open = 1'b0;
        source_gap         = 0;
        source_position    = after_base;
        source_end         = in_beats.size();
        s_axis_tvalid     <= 1'b1;
        s_axis_tdata      <= in_beats[source_position][63:0];
        s_axis_tlast      <= in_beats[source_position][64];
      end else if (!s_axis_tvalid || accepted) begin
        if (source_switch && !source_packet_open) begin
          source_switch   = 1'b0;
          source_hold_new = 1'b0;
          source_gap      = 0;
          source_position = after_base;
          source_end      = in_beats.size();
        end
        if (source_gap > 0) begin
          source_gap--;
          s_axis_tvalid <= 1'b0;
        end else if (source_may_present()) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata  <= in_beats[source_position][63:0];
          s_axis_tlast  <= in_beats[source_position][64];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Output stream sink and record check
  // ==========================================================================
  bit     record_open        = 1'b0;
  int     record_number      = -1;
  int     record_beat        = 0;
  int     record_head_tag    = 0;
  bit     record_bad         = 1'b0;
  bit     record_reported    = 1'b0;
  string  record_problem     = "";
  int     last_bypass        = -1;
  longint out_handshakes     = 0;
  int     received_records   = 0;
  int     aborted_records    = 0;
  int     forgotten_records  = 0;
  longint window_mq          = 0;
  int     after_base_record  = 0;
  longint window_close_cycle = -1;
  longint last_record_cycle  = 0;

  bit     sink_force_high    = 1'b0;
  bit     sink_hold_low      = 1'b0;
  bit     catch_armed        = 1'b0;
  bit     record_caught      = 1'b0;
  int     sink_low_left      = 0;

  int     close_state        = CLOSE_IDLE;
  int     core_edges         = 0;
  int     core_low_edges     = 0;
  bit     fabric_episode     = 1'b0;

  function automatic string beat_text(logic [65:0] beat);
    return $sformatf("{tuser %b tlast %b tdata %016h}", beat[65], beat[64], beat[63:0]);
  endfunction

  function automatic void record_mismatch(string message);
    if (!record_bad) begin
      record_bad     = 1'b1;
      record_problem = message;

      // without a reset in the run every beat must be right at once
      if (!reset_seen) begin
        record_reported = 1'b1;
        fail(message);
      end
    end
  endfunction

  function automatic void record_complete();
    int number;
    number = record_number;
    record_done_cycle[number] = core_cycles;
    records_pending--;
    if (record_bad) begin
      if (!record_reported) fail(record_problem);
      record_received[number] = 1'b1;
      if (record_required[number]) required_left--;
      return;
    end
    if (record_received[number]) begin
      fail($sformatf("record 0x%04h received twice", record_tag[number]));
      return;
    end
    record_received[number] = 1'b1;
    received_records++;
    last_record_cycle = core_cycles;
    if (record_required[number]) required_left--;

    // error and empty records keep the order of their packets
    if (record_length[number] == 2) begin
      if (number < last_bypass) begin
        fail($sformatf("record 0x%04h (status 0x%02h) left after record 0x%04h although its packet came first",
                       record_tag[number], expect_beats[record_start[number]][23:16], record_tag[last_bypass]));
        return;
      end
      last_bypass = number;
    end else begin
      // a data record never leaves before the error or empty record of an earlier packet, which was
      // ready before this record's packet began
      for (int earlier = 0; earlier < number; earlier++) begin
        if (record_length[earlier] == 2 && record_required[earlier] && !record_received[earlier]) begin
          fail($sformatf("record 0x%04h left before record 0x%04h (status 0x%02h), whose packet ended before its packet began",
                         record_tag[number], record_tag[earlier], expect_beats[record_start[earlier]][23:16]));
          return;
        end
      end
    end

    // steady-state window, by the order in which records are received
    if (received_records == WINDOW_MARGIN) window_open_cycle = core_cycles;
    if (received_records > WINDOW_MARGIN && received_records <= sent_blocks - WINDOW_MARGIN) begin
      window_mq += record_mq[number];
    end
    if (received_records == sent_blocks - WINDOW_MARGIN) window_close_cycle = core_cycles;
  endfunction

  function automatic void receive_beat(logic [65:0] beat);
    logic [65:0] wanted;

    // abort
    if (beat[65]) begin
      if (beat != ABORT_BEAT) begin
        fail($sformatf("abort beat %s is not tdata 0 with tlast 1", beat_text(beat)));
      end else if (close_state == CLOSE_IDLE) begin
        fail("abort beat without a core reset");
      end else if (!record_open) begin
        fail("abort beat outside a record");
      end else begin
        $display("record 0x%04h cut by core_rst_n after %0d beats and dropped", record_head_tag, record_beat);
        record_open = 1'b0;
        aborted_records++;
      end
      return;
    end

    // header
    if (!record_open) begin
      record_open     = 1'b1;
      record_beat     = 0;
      record_bad      = 1'b0;
      record_reported = 1'b0;
      record_problem  = "";
      record_head_tag = int'(beat[15:0]);
      record_number   = tag_record.exists(record_head_tag) ? tag_record[record_head_tag] : -1;
      if (record_number < 0) begin
        record_mismatch($sformatf("record with unexpected tag 0x%04h, header %s", record_head_tag, beat_text(beat)));
      end else if (!record_allowed[record_number]) begin
        record_mismatch($sformatf("record 0x%04h of a block that was never sent", record_head_tag));
      end
    end

    // beat against the expected record
    if (record_number >= 0 && !record_bad) begin
      if (record_beat >= record_length[record_number]) begin
        record_mismatch($sformatf("record 0x%04h runs past its %0d beats, beat %0d %s", record_head_tag,
                                  record_length[record_number], record_beat, beat_text(beat)));
      end else begin
        wanted = expect_beats[record_start[record_number] + record_beat];
        if (beat != wanted) begin
          record_mismatch($sformatf("record 0x%04h beat %0d of %0d: got %s, expected %s", record_head_tag,
                                    record_beat, record_length[record_number], beat_text(beat), beat_text(wanted)));
        end
      end
    end
    record_beat++;

    if (beat[64]) begin
      record_open = 1'b0;
      if (record_number < 0) begin
        if (!record_reported) fail(record_problem);
      end else begin
        record_complete();
      end
    end
  endfunction

  always @(posedge fabric_clk) begin
    bit          presented;
    bit          handshake;
    bit          ready;
    logic [65:0] beat;
    int          state_before;

    fabric_cycles++;
    if (!failed) begin
      presented = m_axis_tvalid;
      handshake = m_axis_tvalid && m_axis_tready;
      beat      = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

      // fabric reset: both ports closed at once, an open record is forgotten
      if (!fabric_rst_n && checks_enabled) begin
        if (s_axis_tready) fail("s_axis_tready is 1 while fabric_rst_n is low");
        if (m_axis_tvalid) fail("m_axis_tvalid is 1 while fabric_rst_n is low");
        if (record_open && fabric_episode) begin
          $display("record 0x%04h cut by fabric_rst_n after %0d beats and forgotten", record_head_tag, record_beat);
          record_open = 1'b0;
          forgotten_records++;
        end
      end

      // core reset: ports closed after the closing window
      if (close_state == CLOSE_WINDOW) begin
        core_edges++;
        if (core_edges > CLOSING_EDGES) begin
          close_state = presented ? CLOSE_HELD : (record_open ? CLOSE_ABORT : CLOSE_QUIET);
        end
      end else if (close_state != CLOSE_IDLE && close_state != CLOSE_DONE) begin
        core_edges++;
      end
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
      if (checks_enabled && core_low_edges > CLOSING_EDGES && s_axis_tready) begin
        fail($sformatf("s_axis_tready is 1 at the %0d-th fabric_clk edge after core_rst_n fell", core_low_edges));
      end
      if (close_state == CLOSE_ABORT && presented && beat != ABORT_BEAT) begin
        fail($sformatf("record 0x%04h was open at the core reset, so an abort beat must follow, got %s",
                       record_head_tag, beat_text(beat)));
      end
      if (close_state == CLOSE_QUIET && !core_rst_n && presented) begin
        fail($sformatf("beat %s presented while core_rst_n is low after the ports closed", beat_text(beat)));
      end
      if (close_state == CLOSE_QUIET && core_rst_n) close_state = CLOSE_DONE;
      state_before = close_state;

      // beat taken
      if (handshake && !failed) begin
        out_handshakes++;
        last_progress = fabric_cycles;
        receive_beat(beat);
      end
      if (handshake && state_before == CLOSE_HELD) close_state = record_open ? CLOSE_ABORT : CLOSE_QUIET;
      if (handshake && state_before == CLOSE_ABORT) close_state = core_rst_n ? CLOSE_DONE : CLOSE_QUIET;

      // stop in the middle of a record for a reset run
      if (catch_armed && handshake && record_open && record_number >= 0 && record_beat >= 2 &&
          record_length[record_number] - record_beat >= 2) begin
        catch_armed   = 1'b0;
        record_caught = 1'b1;
        sink_hold_low = 1'b1;
      end

      // tready for the next cycle
      if (sink_hold_low) begin
        ready = 1'b0;
      end else if (sink_force_high || catch_armed) begin
        ready = 1'b1;
      end else if (timed_phase()) begin
        sink_low_left = 0;
        ready         = 1'b1;
      end else if (sink_low_left > 0) begin
        sink_low_left--;
        ready = 1'b0;
      end else if (sink_low_chance > 0 && sink_random() % 1024 < sink_low_chance) begin
        sink_low_left = sink_random() % sink_low_max;
        ready         = 1'b0;
      end else begin
        ready = 1'b1;
      end
      if (handshake && record_open && sink_stall_chance > 0 && !timed_phase() &&
          sink_random() % 1024 < sink_stall_chance) begin
        sink_low_left = sink_stall_min + sink_random() % (sink_stall_max - sink_stall_min + 1);
      end
      m_axis_tready <= ready;
    end
  end

  // ==========================================================================
  // Reopening after a reset
  // ==========================================================================
  bit reopen_armed = 1'b0;
  int reopen_edges = 0;

  // edges are counted from the first fabric_clk edge after the later reset input rises
  always @(posedge fabric_clk) begin
    if (!failed) begin
      if (!core_rst_n || !fabric_rst_n) begin
        reopen_armed = 1'b1;
        reopen_edges = 0;
      end else if (reopen_armed) begin
        reopen_edges++;
        if (s_axis_tready === 1'b1) begin
          reopen_armed = 1'b0;
          $display("s_axis_tready is 1 at the %0d-th fabric_clk edge after the reset release", reopen_edges);
          if (reopen_edges < REOPEN_FIRST) begin
            fail($sformatf("s_axis_tready is 1 at the %0d-th fabric_clk edge after the reset release, before the %0d-th",
                           reopen_edges, REOPEN_FIRST));
          end
        end else if (reopen_edges >= REOPEN_LAST) begin
          reopen_armed = 1'b0;
          fail($sformatf("s_axis_tready is still 0 at the %0d-th fabric_clk edge after the reset release", reopen_edges));
        end
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  function automatic string missing_text();
    string text;
    int    count;
    text  = "";
    count = 0;
    foreach (record_required[r]) begin
      if (record_required[r] && !record_received[r]) begin
        if (count < 8) text = {text, $sformatf(" 0x%04h", record_tag[r])};
        count++;
      end
    end
    if (count > 8) text = {text, " and more"};
    return $sformatf("%0d records missing:%s", count, text);
  endfunction

  always @(posedge fabric_clk) begin
    if (!failed && !finished && source_enable) begin
      if (fabric_cycles - last_progress > stall_limit) begin
        fail_stop($sformatf("watchdog: no transfer for %0d fabric_clk cycles while %s (input beat %0d of %0d, %s%s)",
                       stall_limit, phase, source_position, source_end, missing_text(),
                       record_open ? $sformatf(", record 0x%04h open after %0d beats", record_head_tag, record_beat) : ""));
      end
      if ($realtime > real'(timeout_us) * 1000.0) begin
        fail_stop($sformatf("time-out after %0d us while %s (%s)", timeout_us, phase, missing_text()));
      end
    end
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================
  task automatic read_settings();
    string text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first=%d", block_first));
    void'($value$plusargs("blocks=%d", block_limit));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("stall_cycles=%d", stall_limit));
    void'($value$plusargs("reset_percent=%d", reset_percent));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("then=%s", second_set));
    short_over = $test$plusargs("short_over");
    timed      = $test$plusargs("timed");

    // traffic profile of each run
    case (test_name)
      "workload": begin
        primary_set    = "workload";
        figures_wanted = 1'b1;
      end
      "directed", "reject", "reload": begin
        primary_set       = test_name;
        source_gap_chance = 24;
        source_gap_max    = 3;
        sink_low_chance   = 24;
        sink_low_max      = 5;
        if (test_name == "directed") reset_bypassed = 1'b1;
        if (test_name == "reject") derived_source = "large";
      end
      "zeropass", "large": begin
        primary_set = test_name;
      end
      "backpressure": begin
        primary_set       = "traffic";
        source_gap_chance = 256;
        source_gap_max    = 40;
        sink_low_chance   = 64;
        sink_low_max      = 8;
        sink_stall_chance = 12;
        sink_stall_min    = 200;
        sink_stall_max    = 1500;
      end
      "stress": begin
        primary_set       = "workload";
        if (block_first == 0) block_first = 32;
        if (block_limit == 0) block_limit = 20;
        source_gap_chance = 96;
        source_gap_max    = 20;
        sink_low_chance   = 32;
        sink_low_max      = 6;
        sink_stall_chance = 4;
        sink_stall_min    = 50;
        sink_stall_max    = 600;
      end
      "core_reset_input", "core_reset_output", "fabric_reset_input", "fabric_reset_output": begin
        primary_set     = "traffic";
        if (second_set == "") second_set = "after_reset";
        sink_low_chance = 24;
        sink_low_max    = 5;
        case (test_name)
          "core_reset_input":   reset_kind = CORE_INPUT;
          "core_reset_output":  reset_kind = CORE_OUTPUT;
          "fabric_reset_input": reset_kind = FABRIC_INPUT;
          default:              reset_kind = FABRIC_OUTPUT;
        endcase
      end
      default: fail_stop({"unknown test ", test_name});
    endcase
    if ($value$plusargs("set=%s", text)) primary_set = text;
    source_state ^= 32'(seed) * 32'h9e37_79b9;
    sink_state   ^= 32'(seed) * 32'h85eb_ca6b;
    if (source_state == 0) source_state = 1;
    if (sink_state == 0) sink_state = 1;
    $display("test %s, cases %s, set %s%s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns", test_name, case_root,
             primary_set, second_set != "" ? {" then ", second_set} : "", seed, core_period, fabric_period);
  endtask

  task automatic prepare_cases();
    load_set(primary_set);
    if (failed) return;
    if (derived_source != "") begin
      add_derived_packets(derived_source);
      if (failed) return;
    end
    primary_records   = record_tag.size();
    after_base_record = primary_records;
    after_base        = in_beats.size();
    primary_end       = after_base;

    // blocks left out of the run are skipped with their packets, configuration packets are all sent
    if (block_first > 0 || (block_limit > 0 && block_first + block_limit < primary_records)) begin
      bit skip;
      int beats;
      skip  = 1'b0;
      beats = 0;
      for (int r = 0; r < primary_records; r++) begin
        record_allowed[r] = r >= block_first && (block_limit == 0 || r < block_first + block_limit);
      end
      for (int i = 0; i < after_base; i++) begin
        if (in_first[i]) skip = in_record[i] >= 0 && !record_allowed[in_record[i]];
        in_skipped[i] = skip;
        if (!skip) beats++;
      end
      $display("blocks %0d to %0d of the set sent (%0d input beats)", block_first,
               block_limit == 0 ? primary_records - 1 : block_first + block_limit - 1, beats);
    end

    if (second_set != "") begin
      load_set(second_set);
      if (failed) return;
    end

    // records that must arrive
    for (int r = 0; r < record_tag.size(); r++) begin
      record_required[r] = record_allowed[r] && (reset_kind == RESET_NONE || r >= after_base_record);
      if (record_required[r]) required_left++;
    end
    sent_blocks = 0;
    for (int r = 0; r < primary_records; r++) sent_blocks += int'(record_allowed[r]);
    if (figures_wanted && sent_blocks <= 2 * WINDOW_MARGIN) begin
      fail_stop("the workload set has too few blocks for the steady-state window");
    end
    if (timed && (second_set == "" || reset_kind != RESET_NONE)) begin
      fail_stop("+timed needs a second set and a run without a reset");
    end
    if (figures_wanted && second_set != "") begin
      fail_stop("the steady-state window needs the workload set alone");
    end

    // without a reset the source runs on into the second set
    source_end = reset_kind == RESET_NONE ? in_beats.size() : primary_end;
    while (source_position < source_end && in_skipped[source_position]) source_position++;
  endtask

  // scenario steps act 0.3 ns after a fabric_clk edge, never on it, to avoid races with the clocked blocks
  task automatic wait_edges(int count);
    repeat (count) @(posedge fabric_clk);
    #0.3;
  endtask

  task automatic reset_pulse(bit core);
    int     reopen_position;
    longint reopen_cycle;

    reset_seen = 1'b1;
    if (core) begin
      $display("core_rst_n asserted at %0.3f ns, input beat %0d presented, record %s", $realtime, source_position,
               record_open ? $sformatf("0x%04h open after %0d beats", record_head_tag, record_beat) : "none open");
      source_hold_new = 1'b1;
      core_edges      = 0;
      close_state     = CLOSE_WINDOW;
      core_rst_n      = 1'b0;
    end else begin
      $display("fabric_rst_n asserted at %0.3f ns, input beat %0d presented, record %s", $realtime, source_position,
               record_open ? $sformatf("0x%04h open after %0d beats", record_head_tag, record_beat) : "none open");
      fabric_episode  = 1'b1;
      source_restart  = 1'b1;
      sink_hold_low   = 1'b0;
      sink_force_high = 1'b1;
      fabric_rst_n    = 1'b0;
      #0.05;
      if (s_axis_tready || m_axis_tvalid) fail_stop("s_axis_tready and m_axis_tvalid must fall at once with fabric_rst_n");
    end
    phase = "in reset";

    // release away from either clock edge
    #(real'(reset_cycles) * fabric_period + 0.19);
    if (core) begin
      core_rst_n    = 1'b1;
      source_switch = 1'b1;
      if (sink_hold_low) begin
        sink_hold_low   = 1'b0;
        sink_force_high = 1'b1;
      end
    end else begin
      fabric_rst_n = 1'b1;
    end
    last_progress = fabric_cycles;
    phase = "reopening after the reset";

    // the beat of the first cycle after the reset
    wait_edges(1);
    if (!s_axis_tvalid) begin
      fail_stop("the source presents no beat in the first cycle after the reset");
      return;
    end
    reopen_position = source_position;
    reopen_cycle    = fabric_cycles;
    while (source_position == reopen_position && !failed) wait_edges(1);
    $display("input beat %0d, presented in the first cycle after the reset, accepted %0d fabric_clk cycles later",
             reopen_position, fabric_cycles - reopen_cycle);
    wait_edges(100);
    sink_force_high = 1'b0;
    phase = "sending the after_reset set";
  endtask

  task automatic reset_in_packet(bit core);
    int target;
    target = -1;
    for (int i = primary_end * reset_percent / 100; i < primary_end; i++) begin
      if (!in_first[i] && !in_skipped[i] && in_remaining[i] > CLOSING_EDGES) begin
        target = i;
        break;
      end
    end
    if (target < 0) begin
      fail_stop("the traffic set has no packet long enough for a reset in mid packet");
      return;
    end
    phase = "sending traffic up to the reset point";
    do begin
      wait_edges(1);
    end while (!(s_axis_tvalid && source_position == target) && !failed);
    reset_pulse(core);
  endtask

  task automatic reset_in_record(bit core);
    int target;
    target = -1;
    for (int i = primary_end * reset_percent / 100; i < primary_end; i++) begin
      if (!in_first[i] && !in_skipped[i] && in_beats[i][64]) begin
        target = i;
        break;
      end
    end
    if (target < 0) begin
      fail_stop("the traffic set has no packet of two or more beats for a reset in mid record");
      return;
    end

    // hold the last beat of a packet back until a record is cut under back-pressure
    phase = "sending traffic up to the reset point";
    source_pause_at = target;
    while (!(source_position == target && !s_axis_tvalid) && !failed) wait_edges(1);
    phase = "waiting for an open record of four or more beats";
    catch_armed = 1'b1;
    while (!record_caught && !failed) wait_edges(1);
    while (!m_axis_tvalid && !failed) wait_edges(1);
    wait_edges(4);
    source_pause_at = -1;
    wait_edges(1);
    if (!s_axis_tvalid || !m_axis_tvalid || m_axis_tready || !record_open) begin
      fail_stop("the reset point was lost before the reset");
      return;
    end
    reset_pulse(core);
  endtask

  // Timed pairs: the second set holds pairs of blocks with the same coefficients, the first cut after the
  // SigProp pass of a plane and the second after the MagRef pass of the same plane (tags t and t + 1, HT pass
  // counts 2 and 3). The second block's latency exceeds the first's by the cost of one MagRef pass.
  function automatic void check_timed_pairs();
    int first;
    int count;
    first = after_base_record;
    count = record_tag.size() - first;
    if (count < 2 || count % 2 != 0) begin
      fail($sformatf("+timed: the second set holds %0d records, not pairs", count));
      return;
    end
    for (int a = first; a < record_tag.size(); a += 2) begin
      int     b;
      longint latency_a;
      longint latency_b;
      longint decisions;
      longint added;
      longint bound;
      logic [63:0] trailer_a;
      logic [63:0] trailer_b;
      b         = a + 1;
      trailer_a = expect_beats[record_start[a] + record_length[a] - 1][63:0];
      trailer_b = expect_beats[record_start[b] + record_length[b] - 1][63:0];
      if (record_tag[b] != record_tag[a] + 1 || trailer_a[39:32] != 8'd2 || trailer_b[39:32] != 8'd3) begin
        fail($sformatf("+timed: records 0x%04h and 0x%04h (HT passes %0d and %0d) are not a SigProp and MagRef pair",
                       record_tag[a], record_tag[b], trailer_a[39:32], trailer_b[39:32]));
        return;
      end
      if (record_sent_cycle[a] < 0 || record_done_cycle[a] < 0 || record_sent_cycle[b] < 0 ||
          record_done_cycle[b] < 0) begin
        fail($sformatf("+timed: pair 0x%04h was not timed", record_tag[a]));
        return;
      end
      latency_a = record_done_cycle[a] - record_sent_cycle[a];
      latency_b = record_done_cycle[b] - record_sent_cycle[b];
      decisions = record_mq[b] - record_mq[a];
      added     = latency_b - latency_a;
      bound     = 2 * decisions + MAGREF_STRIPE_CYCLES * 8 + MAGREF_FIXED_CYCLES;
      $display("timed pair 0x%04h/0x%04h: %0d and %0d core_clk cycles, the MagRef pass adds %0d for %0d decisions (bound %0d)",
               record_tag[a], record_tag[b], latency_a, latency_b, added, decisions, bound);
      if (added > bound) begin
        fail($sformatf("+timed: the MagRef pass of record 0x%04h adds %0d core_clk cycles for %0d decisions, over %0d",
                       record_tag[b], added, decisions, bound));
      end
    end
  endfunction

  task automatic finish_run();
    real window_rate;
    real whole_rate;

    // no record may follow the last one
    phase = "draining";
    wait_edges(DRAIN_EDGES);
    if (failed) return;
    if (record_open) begin
      fail($sformatf("record 0x%04h left open after %0d beats", record_head_tag, record_beat));
      return;
    end
    if (m_axis_tvalid) begin
      fail($sformatf("beat %s presented after the last record", beat_text({m_axis_tuser, m_axis_tlast, m_axis_tdata})));
      return;
    end
    if (required_left > 0) begin
      fail(missing_text());
      return;
    end

    $display("%0d input beats, %0d output beats, %0d records whole, %0d aborted, %0d forgotten, %0d core_clk cycles",
             in_handshakes, out_handshakes, received_records, aborted_records, forgotten_records, core_cycles);
    if (timed) begin
      check_timed_pairs();
      if (failed) return;
    end

    if (figures_wanted) begin
      longint whole_mq;
      whole_mq = 0;
      for (int r = 0; r < primary_records; r++) begin
        if (record_allowed[r]) whole_mq += record_mq[r];
      end
      if (window_open_cycle < 0 || window_close_cycle <= window_open_cycle) begin
        fail("the steady-state window did not close after it opened");
        return;
      end
      window_rate = 1000.0 * real'(window_mq) / real'(window_close_cycle - window_open_cycle);
      whole_rate  = 1000.0 * real'(whole_mq) / real'(last_record_cycle - run_open_cycle);
      $display("steady-state window: records %0d to %0d in order received, %0d MQ symbols in %0d core_clk cycles",
               WINDOW_MARGIN + 1, sent_blocks - WINDOW_MARGIN, window_mq, window_close_cycle - window_open_cycle);
      $display("whole run: %0d MQ symbols in %0d core_clk cycles, %0.1f per 1000 cycles, %0.2f %% under the window",
               whole_mq, last_record_cycle - run_open_cycle, whole_rate, 100.0 * (1.0 - whole_rate / window_rate));
      $display("FIGURE mq_symbols_per_kcycle %0.1f", window_rate);
      $display("FIGURE lanes %0d", LANES);
    end
  endtask

  initial begin
    read_settings();
    if (!failed) prepare_cases();

    // power-up reset
    #1.0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode    = reset_bypassed;
    wait_edges(4);
    test_mode      = 1'b0;
    checks_enabled = 1'b1;
    wait_edges(12);

    // one reset is released ten fabric_clk cycles before the other, fabric_rst_n first for odd seeds
    #0.41;
    if (seed % 2 == 1) fabric_rst_n = 1'b1;
    else core_rst_n = 1'b1;
    wait_edges(10);
    #0.23;
    core_rst_n    = 1'b1;
    fabric_rst_n  = 1'b1;
    source_enable = 1'b1;
    last_progress = fabric_cycles;
    phase = "sending the first set";

    case (reset_kind)
      CORE_INPUT:    reset_in_packet(1'b1);
      CORE_OUTPUT:   reset_in_record(1'b1);
      FABRIC_INPUT:  reset_in_packet(1'b0);
      FABRIC_OUTPUT: reset_in_record(1'b0);
      default: ;
    endcase

    phase = "waiting for the last records";
    wait (failed || (required_left == 0 && source_position >= source_end && !s_axis_tvalid));
    if (!failed) finish_run();
    finished = 1'b1;
    if (!failed && error_count > 0) begin
      failed = 1'b1;
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
