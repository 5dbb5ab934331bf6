// ----------------------------------------------------------------------------
// ht_slot_writer.sv - MEL, VLC, SigProp and MagRef entries into the slot
// ----------------------------------------------------------------------------

module ht_slot_writer #(
  parameter int CUP_ENTRIES = 80
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic                 slot,
  input  logic                 refine,

  // streams in the order MEL, VLC, SigProp, MagRef
  input  logic [3:0]           request,
  input  logic [3:0][3:0][7:0] bytes,
  input  logic [3:0][2:0]      count,
  output logic [3:0]           grant,
  input  logic                 finish,

  output logic                 bb_valid,
  output logic [7:0]           bb_addr,
  output logic [63:0]          bb_data,

  output logic                 done,
  output logic [3:0][9:0]      length
);

  localparam int MEL = 0;
  localparam int VLC = 1;
  localparam int SP  = 2;
  localparam int MR  = 3;

  typedef enum logic [2:0] {
    RUN,
    CLOSE,
    FLUSH,
    TOP,
    FINISHED
  } phase_t;

  phase_t phase;

  // --------------------------------------------------------------------------
  // Entry halves
  // --------------------------------------------------------------------------
  // Every stream sends four bytes at a time. The first four of an entry wait
  // in the stream's half register, the second four go out with them.
  logic [3:0][31:0] half;
  logic [3:0]       half_valid;
  logic [3:0][6:0]  entry_count;
  logic [3:0]       needs_port;
  logic [3:0]       port_request;
  logic [3:0]       port_grant;
  logic [3:0]       half_load;
  logic             empty_refinement;
  logic             vlc_first;

  assign vlc_first        = (entry_count[VLC] == 7'd0);
  assign empty_refinement = refine && (length[SP] == 10'd0) && (length[MR] == 10'd0);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      needs_port[s] = half_valid[s] && !((s == VLC) && vlc_first);
    end
    port_request = (phase == RUN) ? (request & needs_port) : 4'd0;
    port_grant   = '0;
    if (port_request[VLC]) begin
      port_grant[VLC] = 1'b1;
    end else if (port_request[SP]) begin
      port_grant[SP] = 1'b1;
    end else if (port_request[MEL]) begin
      port_grant[MEL] = 1'b1;
    end else if (port_request[MR]) begin
      port_grant[MR] = 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      grant[s]     = (phase == RUN) && request[s] && (!needs_port[s] || port_grant[s]);
      half_load[s] = grant[s] && !half_valid[s];
    end
    if ((phase == CLOSE) && empty_refinement) begin
      half_load[SP] = 1'b1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_half
    logic        half_clk;
    logic [31:0] half_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (half_load[s]),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_word <= (phase == CLOSE) ? 32'd0 : bytes[s];
    end

    assign half[s] = half_word;
  end

  // --------------------------------------------------------------------------
  // End of block: entries that hold only a first half, then the top VLC entry
  // --------------------------------------------------------------------------
  logic [3:0] flush_pick;
  logic       flush_any;

  always_comb begin
    flush_pick = '0;
    if (half_valid[VLC]) begin
      flush_pick[VLC] = 1'b1;
    end else if (half_valid[SP]) begin
      flush_pick[SP] = 1'b1;
    end else if (half_valid[MEL]) begin
      flush_pick[MEL] = 1'b1;
    end else if (half_valid[MR]) begin
      flush_pick[MR] = 1'b1;
    end
    flush_any = (phase == FLUSH) && (half_valid != 4'd0);
  end

  // Lengths follow one cycle after the bytes, so the byte counts, which come
  // late from the stuffing chains, do not reach an adder in the same cycle.
  logic [3:0][2:0] added;

  always_ff @(posedge clk) begin
    if (rst) begin
      added <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        added[s] <= grant[s] ? count[s] : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid  <= '0;
      entry_count <= '0;
      length      <= '0;
      phase       <= FINISHED;
    end else if (start) begin
      half_valid  <= '0;
      entry_count <= '0;
      length      <= '0;
      phase       <= RUN;
    end else begin
      for (int s = 0; s < 4; s++) begin
        length[s] <= length[s] + {7'd0, added[s]};
        if (grant[s]) begin
          if (half_valid[s]) begin
            half_valid[s]  <= 1'b0;
            entry_count[s] <= entry_count[s] + 7'd1;
          end else begin
            half_valid[s] <= 1'b1;
          end
        end
        if (flush_any && flush_pick[s]) begin
          half_valid[s]  <= 1'b0;
          entry_count[s] <= entry_count[s] + 7'd1;
        end
      end
      case (phase)
        RUN: begin
          if (finish) begin
            phase <= CLOSE;
          end
        end
        CLOSE: begin
          if (empty_refinement) begin
            half_valid[SP] <= 1'b1;
            length[SP]     <= 10'd1;
          end
          phase <= FLUSH;
        end
        FLUSH: begin
          if (!flush_any) begin
            phase <= TOP;
          end
        end
        TOP: begin
          phase <= FINISHED;
        end
        default: begin
          phase <= phase;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Top VLC entry
  // --------------------------------------------------------------------------
  // The first VLC entry holds Scup in its first two bytes, so it is kept until
  // the lengths are final.
  logic [7:0][7:0] top;
  logic            top_load;
  logic            top_clk;
  logic [7:0][7:0] top_source;
  logic [11:0]     suffix_length;
  logic [7:0][7:0] top_entry;

  assign top_load   = (grant[VLC] && half_valid[VLC] && vlc_first)
                   || (flush_any && flush_pick[VLC] && vlc_first);
  assign top_source = grant[VLC] ? {bytes[VLC], half[VLC]} : {32'd0, half[VLC]};

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_load),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top <= top_source;
  end

  assign suffix_length = {2'd0, length[MEL]} + {2'd0, length[VLC]};

  always_comb begin
    top_entry    = top;
    top_entry[0] = suffix_length[11:4];
    top_entry[1] = {top[1][7:4], suffix_length[3:0]};
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  function automatic logic [63:0] reverse_bytes(input logic [7:0][7:0] entry);
    logic [7:0][7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = entry[7 - i];
    end
    return result;
  endfunction

  function automatic logic [7:0] entry_address(input int stream, input logic [6:0] index);
    case (stream)
      MEL:     return {1'b0, index};
      VLC:     return 8'(CUP_ENTRIES - 1) - {1'b0, index};
      SP:      return 8'(CUP_ENTRIES) + {1'b0, index};
      default: return 8'd127 - {1'b0, index};
    endcase
  endfunction

  logic            write_valid;
  logic [3:0]      write_pick;
  logic [7:0][7:0] write_entry;
  logic [7:0]      write_address;

  always_comb begin
    write_pick    = flush_any ? flush_pick : port_grant;
    write_valid   = (write_pick != 4'd0) && !(flush_any && flush_pick[VLC] && vlc_first);
    write_entry   = '0;
    write_address = '0;
    for (int s = 0; s < 4; s++) begin
      if (write_pick[s]) begin
        write_entry   = flush_any ? {32'd0, half[s]} : {bytes[s], half[s]};
        write_address = entry_address(s, entry_count[s]);
        if ((s == VLC) || (s == MR)) begin
          write_entry = reverse_bytes(write_entry);
        end
      end
    end
    if (phase == TOP) begin
      write_valid   = 1'b1;
      write_entry   = reverse_bytes(top_entry);
      write_address = 8'(CUP_ENTRIES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bb_valid <= 1'b0;
    end else begin
      bb_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    bb_addr <= {slot, 7'd0} | write_address;
    bb_data <= write_entry;
  end

  assign done = (phase == FINISHED) && !bb_valid;

endmodule
