// ----------------------------------------------------------------------------
// tb_htx_ctrl.sv - controller unit testbench with lane and encoder models
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_htx_ctrl;

  localparam int NUM_LANES = 4;
  localparam int BLOCKS    = 3000;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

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
  logic [NUM_LANES-1:0] start_valid;
  logic [NUM_LANES-1:0] start_ready;
  logic [NUM_LANES-1:0] start_slot;
  logic [NUM_LANES-1:0] start_two;
  logic [NUM_LANES-1:0] done_valid;
  logic                 enc_valid;
  logic                 enc_ready;
  logic [1:0]           enc_lane;
  logic                 enc_slot;
  logic                 free_valid;
  logic [1:0]           free_lane;
  logic                 free_slot;

  htx_ctrl #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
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
    .start_valid (start_valid),
    .start_ready (start_ready),
    .start_slot  (start_slot),
    .start_two   (start_two),
    .done_valid  (done_valid),
    .enc_valid   (enc_valid),
    .enc_ready   (enc_ready),
    .enc_lane    (enc_lane),
    .enc_slot    (enc_slot),
    .free_valid  (free_valid),
    .free_lane   (free_lane),
    .free_slot   (free_slot)
  );

  // ==========================================================================
  // Reference state
  // ==========================================================================

  int  errors = 0;
  int  break_mode = 0;
  int  seed = 1;

  bit  ref_slot_used [2 * NUM_LANES];
  bit  ref_lane_busy [NUM_LANES];
  int  ref_lane_slot [NUM_LANES];
  int  ref_lane_two [NUM_LANES];
  int  ref_queue_slot [NUM_LANES][$];
  int  ref_queue_two [NUM_LANES][$];
  int  ref_done_order [$];
  int  ref_rr_lane = 0;

  int  blocks_granted = 0;
  int  blocks_started = 0;
  int  blocks_encoded = 0;
  int  blocks_dropped = 0;
  int  two_slot_blocks = 0;
  int  same_cycle_dones = 0;

  // Every interface event is applied at the edge where the DUT samples it, after the checks
  // that use the state before that edge.
  always @(posedge clk) begin
    if (rst) begin
      foreach (ref_slot_used[s]) begin
        ref_slot_used[s] = 1'b0;
      end
      foreach (ref_lane_busy[lane]) begin
        ref_lane_busy[lane] = 1'b0;
      end
    end else begin
      // Allocation
      if (alloc_req) begin
        int expected_lane;
        expected_lane = -1;
        for (int step = NUM_LANES - 1; step >= 0; step--) begin
          int lane;
          lane = (ref_rr_lane + step) % NUM_LANES;
          if (alloc_two ? (!ref_slot_used[2 * lane] && !ref_slot_used[2 * lane + 1] && !ref_lane_busy[lane] &&
                           (ref_queue_slot[lane].size() == 0))
                        : (!ref_slot_used[2 * lane] || !ref_slot_used[2 * lane + 1])) begin
            expected_lane = lane;
          end
        end
        if (alloc_gnt != (expected_lane >= 0)) begin
          $display("ERROR: grant %0b, reference eligible lane %0d", alloc_gnt, expected_lane);
          errors++;
        end
        if (alloc_gnt) begin
          if (alloc_lane != 2'(expected_lane)) begin
            $display("ERROR: grant to lane %0d, round-robin expects %0d", alloc_lane, expected_lane);
            errors++;
          end
          if (alloc_two ? (alloc_slot != 1'b0) : (alloc_slot != 1'(ref_slot_used[2 * alloc_lane]))) begin
            $display("ERROR: grant of slot %0d on lane %0d", alloc_slot, alloc_lane);
            errors++;
          end
          ref_slot_used[2 * alloc_lane + alloc_slot] = 1'b1;
          if (alloc_two) begin
            ref_slot_used[2 * alloc_lane + 1] = 1'b1;
            two_slot_blocks++;
          end
          ref_rr_lane = (alloc_lane + 1) % NUM_LANES;
          blocks_granted++;
        end
      end

      // Fill results
      if (fill_done) begin
        ref_queue_slot[fill_lane].push_back(fill_slot);
        ref_queue_two[fill_lane].push_back(fill_two);
      end
      if (fill_drop) begin
        ref_slot_used[2 * fill_lane + fill_slot] = 1'b0;
        if (fill_two) begin
          ref_slot_used[2 * fill_lane + 1] = 1'b0;
        end
        blocks_dropped++;
      end

      // Encoder takes the oldest result
      if (enc_valid && enc_ready) begin
        int lane;
        lane = (ref_done_order.size() > 0) ? ref_done_order.pop_front() : -1;
        if ((lane < 0) || (enc_lane != 2'(lane)) || (enc_slot != 1'(ref_lane_slot[lane]))) begin
          $display("ERROR: encoder given lane %0d slot %0d, completion order expects lane %0d", enc_lane,
                   enc_slot, lane);
          errors++;
        end
        blocks_encoded++;
      end

      // Lane starts and completions, in lane order within a cycle
      if ($countones(done_valid) > 1) begin
        same_cycle_dones++;
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (start_valid[lane] && start_ready[lane]) begin
          if ((ref_queue_slot[lane].size() == 0) || (start_slot[lane] != 1'(ref_queue_slot[lane][0])) ||
              (start_two[lane] != 1'(ref_queue_two[lane][0]))) begin
            $display("ERROR: lane %0d start slot %0d two %0d out of fill order", lane, start_slot[lane],
                     start_two[lane]);
            errors++;
          end else begin
            ref_lane_slot[lane] = ref_queue_slot[lane].pop_front();
            ref_lane_two[lane]  = ref_queue_two[lane].pop_front();
          end
          ref_lane_busy[lane] = 1'b1;
          blocks_started++;
        end else if (done_valid[lane]) begin
          ref_lane_busy[lane] = 1'b0;
          ref_done_order.push_back(lane);
          if (ref_lane_two[lane]) begin
            ref_slot_used[2 * lane + 1] = 1'b0;
          end
        end
      end

      // Assembler release
      if (free_valid) begin
        ref_slot_used[2 * free_lane + free_slot] = 1'b0;
      end
    end
  end

  // Slot states must agree once the edge's events are in
  always @(negedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < 2 * NUM_LANES; slot++) begin
        if (dut.slot_free[slot] == ref_slot_used[slot]) begin
          $display("ERROR: slot %0d free is %0b, reference says used %0b", slot, dut.slot_free[slot],
                   ref_slot_used[slot]);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Ingest model: request, then fill or drop after a while
  // ==========================================================================

  int  fill_timer = -1;
  bit  fill_kind = 1'b0;
  int  held_lane;
  int  held_slot;
  int  held_two;

  always @(posedge clk) begin
    if (rst) begin
      alloc_req <= 1'b0;
      alloc_two <= 1'b0;
      fill_done <= 1'b0;
      fill_drop <= 1'b0;
      fill_lane <= '0;
      fill_slot <= 1'b0;
      fill_two  <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      fill_drop <= 1'b0;
      if (alloc_req && alloc_gnt) begin
        held_lane  = alloc_lane;
        held_slot  = alloc_slot;
        held_two   = alloc_two;
        alloc_req  <= 1'b0;
        fill_timer = $urandom_range(0, 40);
        fill_kind  = $urandom_range(0, 9) == 0;
      end else if (alloc_req) begin
        // held until granted
      end else if (fill_timer > 0) begin
        fill_timer--;
      end else if (fill_timer == 0) begin
        fill_lane  <= 2'(held_lane);
        fill_slot  <= 1'(held_slot);
        fill_two   <= 1'(held_two);
        fill_done  <= !fill_kind;
        fill_drop  <= fill_kind;
        fill_timer = -1;
      end else if ((blocks_granted < BLOCKS) && ($urandom_range(0, 3) == 0)) begin
        alloc_req <= 1'b1;
        alloc_two <= $urandom_range(0, 5) == 0;
      end
    end
  end

  // ==========================================================================
  // Lane models: 0 idle, 1 decoding, 2 result held
  // ==========================================================================

  int  lane_phase [NUM_LANES];
  int  lane_timer [NUM_LANES];
  int  lane_cycles = 0;
  bit  broken = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      start_ready <= '0;
      done_valid  <= '0;
      foreach (lane_phase[lane]) begin
        lane_phase[lane] = 0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        done_valid[lane] <= 1'b0;
        if (start_valid[lane] && start_ready[lane]) begin
          lane_phase[lane] = 1;
          lane_timer[lane] = $urandom_range(0, 80);
        end else if ((lane_phase[lane] == 1) && (lane_timer[lane] > 0)) begin
          lane_timer[lane]--;
        end else if (lane_phase[lane] == 1) begin
          done_valid[lane] <= 1'b1;
          lane_phase[lane] = 2;
        end
        if (enc_valid && enc_ready && (enc_lane == 2'(lane))) begin
          lane_phase[lane] = 0;
        end
        start_ready[lane] <= (lane_phase[lane] == 0) && ($urandom_range(0, 2) != 0);
      end

      // A deliberately broken input: a done pulse from a lane that is not decoding
      lane_cycles++;
      if ((break_mode != 0) && (lane_cycles >= 2000) && (lane_phase[3] == 0) && !broken) begin
        done_valid[3] <= 1'b1;
        broken = 1'b1;
        $display("NOTE: broken input, done pulse from idle lane 3");
      end
    end
  end

  // ==========================================================================
  // Encoder and assembler models
  // ==========================================================================

  int encode_timer = 0;
  int free_timer = 0;
  int free_pending_lane [$];
  int free_pending_slot [$];

  always @(posedge clk) begin
    if (rst) begin
      enc_ready  <= 1'b0;
      free_valid <= 1'b0;
      free_lane  <= '0;
      free_slot  <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      if (enc_valid && enc_ready) begin
        free_pending_lane.push_back(enc_lane);
        free_pending_slot.push_back(enc_slot);
        encode_timer = $urandom_range(1, 30);
      end else if (encode_timer > 0) begin
        encode_timer--;
      end
      enc_ready <= (encode_timer == 0) && ($urandom_range(0, 1) == 0);

      if (free_timer > 0) begin
        free_timer--;
      end else if (free_pending_lane.size() > 0) begin
        free_valid <= 1'b1;
        free_lane  <= 2'(free_pending_lane.pop_front());
        free_slot  <= 1'(free_pending_slot.pop_front());
        free_timer = $urandom_range(0, 20);
      end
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
    repeat (5) @(posedge clk);
    rst = 1'b0;

    cycles = 0;
    while ((blocks_encoded + blocks_dropped < BLOCKS) && (cycles < 500000)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (100) @(posedge clk);

    if (blocks_encoded + blocks_dropped != BLOCKS) begin
      $display("ERROR: %0d encoded and %0d dropped of %0d blocks", blocks_encoded, blocks_dropped, BLOCKS);
      errors++;
    end
    for (int slot = 0; slot < 2 * NUM_LANES; slot++) begin
      if (!dut.slot_free[slot]) begin
        $display("ERROR: slot %0d not free at the end", slot);
        errors++;
      end
    end
    if ((two_slot_blocks == 0) || (same_cycle_dones == 0) || (blocks_dropped == 0)) begin
      $display("ERROR: a case was never seen");
      errors++;
    end
    $display("blocks: %0d granted, %0d started, %0d encoded, %0d dropped, %0d two-slot, %0d same-cycle dones, %0d cycles",
             blocks_granted, blocks_started, blocks_encoded, blocks_dropped, two_slot_blocks, same_cycle_dones,
             cycles);
    if (errors == 0) begin
      $display("PASS tb_htx_ctrl");
      $finish;
    end else begin
      $display("FAIL tb_htx_ctrl: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
