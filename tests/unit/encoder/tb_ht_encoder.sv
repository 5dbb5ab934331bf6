// ----------------------------------------------------------------------------
// tb_ht_encoder.sv - ht_encoder unit testbench with lane and assembler models
// ----------------------------------------------------------------------------

module tb_ht_encoder;

  localparam int NUM_LANES = 4;

  // --------------------------------------------------------------------------
  // Clock, reset, DUT
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic                          enc_valid = 1'b0;
  logic                          enc_ready;
  logic [1:0]                    enc_lane = '0;
  logic                          enc_slot = 1'b0;
  logic [NUM_LANES-1:0][63:0]    result_header;
  logic [NUM_LANES-1:0][1:0]     result_last_type;
  logic [NUM_LANES-1:0][3:0]     result_last_plane;
  logic [NUM_LANES-1:0][7:0]     result_status;
  logic [NUM_LANES-1:0]          result_slot;
  logic [NUM_LANES-1:0]          enc_take;
  logic [NUM_LANES-1:0]          cb_enc_req;
  logic [7:0]                    cb_enc_addr;
  logic [NUM_LANES-1:0]          cb_enc_rvalid;
  logic [NUM_LANES-1:0][63:0]    cb_enc_rdata;
  logic [2:0]                    map_stripe;
  logic [NUM_LANES-1:0][31:0]    map_row;
  logic [NUM_LANES-1:0]          enc_active;
  logic [7:0]                    enc_pointer;
  logic [NUM_LANES-1:0]          enc_read_done;
  logic [NUM_LANES-1:0]          bb_enc_valid;
  logic [7:0]                    bb_enc_addr;
  logic [63:0]                   bb_enc_data;
  logic                          rec_valid;
  logic                          rec_ready;
  logic [15:0]                   rec_tag;
  logic [7:0]                    rec_status;
  logic                          ms_valid;
  logic                          ms_ready;
  logic [63:0]                   ms_data;
  logic [3:0]                    ms_bytes;
  logic                          end_valid;
  logic                          end_ready;
  logic [1:0]                    end_lane;
  logic                          end_slot;
  logic [1:0]                    end_passes;
  logic [4:0]                    end_zero_planes;
  logic [11:0]                   end_magsgn_len;
  logic [9:0]                    end_mel_len;
  logic [9:0]                    end_vlc_len;
  logic [9:0]                    end_sp_len;
  logic [9:0]                    end_mr_len;

  ht_encoder #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .enc_valid         (enc_valid),
    .enc_ready         (enc_ready),
    .enc_lane          (enc_lane),
    .enc_slot          (enc_slot),
    .result_header     (result_header),
    .result_last_type  (result_last_type),
    .result_last_plane (result_last_plane),
    .result_status     (result_status),
    .result_slot       (result_slot),
    .enc_take          (enc_take),
    .cb_enc_req        (cb_enc_req),
    .cb_enc_addr       (cb_enc_addr),
    .cb_enc_rvalid     (cb_enc_rvalid),
    .cb_enc_rdata      (cb_enc_rdata),
    .map_stripe        (map_stripe),
    .map_row           (map_row),
    .enc_active        (enc_active),
    .enc_pointer       (enc_pointer),
    .enc_read_done     (enc_read_done),
    .bb_enc_valid      (bb_enc_valid),
    .bb_enc_addr       (bb_enc_addr),
    .bb_enc_data       (bb_enc_data),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_tag           (rec_tag),
    .rec_status        (rec_status),
    .ms_valid          (ms_valid),
    .ms_ready          (ms_ready),
    .ms_data           (ms_data),
    .ms_bytes          (ms_bytes),
    .end_valid         (end_valid),
    .end_ready         (end_ready),
    .end_lane          (end_lane),
    .end_slot          (end_slot),
    .end_passes        (end_passes),
    .end_zero_planes   (end_zero_planes),
    .end_magsgn_len    (end_magsgn_len),
    .end_mel_len       (end_mel_len),
    .end_vlc_len       (end_vlc_len),
    .end_sp_len        (end_sp_len),
    .end_mr_len        (end_mr_len)
  );

  // --------------------------------------------------------------------------
  // Lane models
  // --------------------------------------------------------------------------
  logic [63:0] coef_mem [NUM_LANES][256];
  logic [63:0] byte_mem [NUM_LANES][256];
  logic [31:0] map_mem  [NUM_LANES][8];
  logic        map_cleared [NUM_LANES];
  logic [NUM_LANES-1:0]       read_stage;
  logic [NUM_LANES-1:0][63:0] read_stage_data;
  int          scribble_index [NUM_LANES];
  logic        scribble_on [NUM_LANES];
  logic        read_done_seen [NUM_LANES];
  int          case_scribble;
  int          violations;
  int          reads;
  int          take_count;
  logic [1:0]  case_lane;
  logic        case_slot;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      map_row[l] = map_cleared[l] ? 32'd0 : map_mem[l][map_stripe];
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      read_stage[l]      <= cb_enc_req[l];
      read_stage_data[l] <= coef_mem[l][cb_enc_addr];
      cb_enc_rvalid[l]   <= read_stage[l];
      cb_enc_rdata[l]    <= read_stage[l] ? read_stage_data[l] : {$urandom, $urandom};
      if (cb_enc_req[l]) begin
        reads <= reads + 1;
        if (l != case_lane) begin
          $display("VIOLATION read on lane %0d", l);
          violations <= violations + 1;
        end
        if (map_mem[l][cb_enc_addr[7:5]][cb_enc_addr[4:0]] == 1'b0) begin
          $display("VIOLATION read of empty entry %02x", cb_enc_addr);
          violations <= violations + 1;
        end
        if (scribble_on[l] && (int'(cb_enc_addr) < scribble_index[l])) begin
          $display("VIOLATION read of overwritten entry %02x", cb_enc_addr);
          violations <= violations + 1;
        end
      end
      // next block's first cleanup pass writes behind the read pointer
      if (scribble_on[l] && !cb_enc_req[l] && (scribble_index[l] < 256)
          && (read_done_seen[l] || (enc_active[l] && (scribble_index[l] < int'(enc_pointer))))) begin
        coef_mem[l][scribble_index[l]] <= {$urandom, $urandom};
        scribble_index[l]              <= scribble_index[l] + 1;
      end
      if (enc_read_done[l]) begin
        read_done_seen[l] <= 1'b1;
      end
      if (enc_take[l]) begin
        take_count <= take_count + 1;
        if (l != case_lane) begin
          $display("VIOLATION take on lane %0d", l);
          violations <= violations + 1;
        end
        map_cleared[l] <= 1'b1;
        scribble_on[l] <= (case_scribble != 0);
      end
      if (bb_enc_valid[l]) begin
        byte_mem[l][bb_enc_addr] <= bb_enc_data;
        if ((l != case_lane) || (bb_enc_addr[7] != case_slot)) begin
          $display("VIOLATION byte buffer write lane %0d address %02x", l, bb_enc_addr);
          violations <= violations + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assembler model
  // --------------------------------------------------------------------------
  int          ms_mode;
  logic        rec_seen;
  byte         magsgn_bytes [$];
  int          stall_left;

  always @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      rec_seen <= 1'b1;
    end
    if (ms_valid && ms_ready) begin
      if (!rec_seen) begin
        $display("VIOLATION MagSgn beat before the record header");
        violations <= violations + 1;
      end
      if ((ms_bytes == 4'd0) || (ms_bytes > 4'd8)) begin
        $display("VIOLATION ms_bytes %0d", ms_bytes);
        violations <= violations + 1;
      end
      for (int i = 0; i < 8; i++) begin
        if (i < ms_bytes) begin
          magsgn_bytes.push_back(ms_data[8 * i +: 8]);
        end
      end
    end
  end

  always @(posedge clk) begin
    case (ms_mode)
      0: ms_ready <= 1'b1;
      1: ms_ready <= ($urandom_range(0, 1) == 0);
      default: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          ms_ready   <= 1'b0;
        end else begin
          ms_ready   <= 1'b1;
          if ($urandom_range(0, 7) == 0) begin
            stall_left <= $urandom_range(1, 40);
          end
        end
      end
    endcase
    rec_ready <= (ms_mode == 0) || ($urandom_range(0, 2) == 0);
    end_ready <= (ms_mode == 0) || ($urandom_range(0, 2) == 0);
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    string       case_path;
    string       result_path;
    int          case_file;
    int          result_file;
    int          case_count;
    int          id;
    int          lane;
    int          slot;
    int          width;
    int          height;
    int          mb;
    int          causal;
    int          last_type;
    int          last_plane;
    int          status;
    int          tag;
    int          scribble;
    int          mode;
    int          cycles;
    int          code;
    logic [63:0] word;
    logic [31:0] map_word;

    if (!$value$plusargs("cases=%s", case_path)) begin
      $fatal(1, "no +cases= file");
    end
    if (!$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "no +results= file");
    end
    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end
    result_file = $fopen(result_path, "w");
    code = $fscanf(case_file, "%d", case_count);

    violations = 0;
    reads      = 0;
    take_count = 0;
    ms_mode    = 0;
    rec_seen   = 1'b0;
    stall_left = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      map_cleared[l]    = 1'b1;
      scribble_on[l]    = 1'b0;
      scribble_index[l] = 0;
      read_done_seen[l] = 1'b0;
      result_header[l]     = '0;
      result_last_type[l]  = '0;
      result_last_plane[l] = '0;
      result_status[l]     = '0;
      result_slot[l]       = '0;
    end
    case_lane     = '0;
    case_slot     = 1'b0;
    case_scribble = 0;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int c = 0; c < case_count; c++) begin
      code = $fscanf(case_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d",
                     id, lane, slot, width, height, mb, causal, last_type, last_plane,
                     status, tag, mode, scribble);
      @(negedge clk);
      for (int s = 0; s < 8; s++) begin
        code = $fscanf(case_file, "%h", map_word);
        map_mem[lane][s] = map_word;
      end
      for (int e = 0; e < 256; e++) begin
        code = $fscanf(case_file, "%h", word);
        coef_mem[lane][e] = word;
      end
      for (int e = 0; e < 256; e++) begin
        byte_mem[lane][e] = {$urandom, $urandom};
      end
      case_lane               = 2'(lane);
      case_slot               = 1'(slot);
      case_scribble           = scribble;
      ms_mode                 = mode;
      map_cleared[lane]       = 1'b0;
      scribble_on[lane]       = 1'b0;
      scribble_index[lane]    = 0;
      read_done_seen[lane]    = 1'b0;
      rec_seen                = 1'b0;
      result_header[lane]     = {2'd0, 12'd0, 6'd0, 5'd0, 6'(causal << 3),
                                 5'(height - 1), 5'(width - 1), 2'd0, 5'(mb), 16'(tag)};
      result_last_type[lane]  = 2'(last_type);
      result_last_plane[lane] = 4'(last_plane);
      result_status[lane]     = 8'(status);
      result_slot[lane]       = 1'(slot);
      magsgn_bytes.delete();
      @(negedge clk);
      enc_valid = 1'b1;
      enc_lane  = 2'(lane);
      enc_slot  = 1'(slot);
      while (!enc_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      enc_valid = 1'b0;
      cycles = 0;
      while (!(end_valid && end_ready)) begin
        @(negedge clk);
        cycles++;
        if (cycles > 200000) begin
          $fatal(1, "case %0d timed out", id);
        end
      end

      if ((rec_tag != 16'(tag)) || (rec_status != 8'(status)) || (end_lane != 2'(lane))
          || (end_slot != 1'(slot))) begin
        $display("VIOLATION record fields of case %0d", id);
        violations = violations + 1;
      end
      $fwrite(result_file, "case %0d cycles %0d lengths %0d %0d %0d %0d %0d passes %0d zero_planes %0d\n",
              id, cycles, end_magsgn_len, end_mel_len, end_vlc_len, end_sp_len, end_mr_len,
              end_passes, end_zero_planes);
      $fwrite(result_file, "magsgn");
      foreach (magsgn_bytes[i]) begin
        $fwrite(result_file, " %02x", magsgn_bytes[i]);
      end
      $fwrite(result_file, "\n");
      // byte buffer writes land one cycle after the end handshake at most
      @(negedge clk);
      @(negedge clk);
      $fwrite(result_file, "slot");
      for (int e = 0; e < 128; e++) begin
        word = byte_mem[lane][128 * slot + e];
        for (int b = 0; b < 8; b++) begin
          $fwrite(result_file, " %02x", word[8 * b +: 8]);
        end
      end
      $fwrite(result_file, "\n");
    end

    repeat (10) @(negedge clk);
    $fwrite(result_file, "summary reads %0d takes %0d violations %0d\n", reads, take_count, violations);
    $fclose(result_file);
    $finish;
  end

endmodule
