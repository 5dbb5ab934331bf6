// ----------------------------------------------------------------------------
// htx_ctrl.sv - slot states, lane starts and encoder order
// ----------------------------------------------------------------------------

module htx_ctrl #(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // Slot allocation
  input  logic                 alloc_req,
  input  logic                 alloc_two,
  output logic                 alloc_gnt,
  output logic [1:0]           alloc_lane,
  output logic                 alloc_slot,

  // Fill status
  input  logic                 fill_done,
  input  logic                 fill_drop,
  input  logic [1:0]           fill_lane,
  input  logic                 fill_slot,
  input  logic                 fill_two,

  // Lane starts
  output logic [NUM_LANES-1:0] start_valid,
  input  logic [NUM_LANES-1:0] start_ready,
  output logic [NUM_LANES-1:0] start_slot,
  output logic [NUM_LANES-1:0] start_two,
  input  logic [NUM_LANES-1:0] done_valid,

  // Encoder order
  output logic                 enc_valid,
  input  logic                 enc_ready,
  output logic [1:0]           enc_lane,
  output logic                 enc_slot,

  // Slot release from the assembler
  input  logic                 free_valid,
  input  logic [1:0]           free_lane,
  input  logic                 free_slot
);

  localparam int SLOTS = 2 * NUM_LANES;

  logic [SLOTS-1:0]     slot_free;
  logic [SLOTS-1:0]     slot_claim;
  logic [SLOTS-1:0]     slot_release;

  logic [1:0]           rr_lane;
  logic [NUM_LANES-1:0] eligible;
  logic                 alloc_found;
  logic [1:0]           search_lane;

  logic [NUM_LANES-1:0] lane_busy;
  logic [NUM_LANES-1:0] lane_slot;
  logic [NUM_LANES-1:0] lane_two;
  logic [NUM_LANES-1:0] start_fire;

  logic [1:0]           queue_count [NUM_LANES];
  logic [1:0]           queue_slot  [NUM_LANES];
  logic [1:0]           queue_two   [NUM_LANES];
  logic [NUM_LANES-1:0] queue_push;

  logic [NUM_LANES-1:0] pending;
  logic [NUM_LANES-1:0] pending_slot;
  logic [NUM_LANES-1:0] older [NUM_LANES];
  logic [NUM_LANES-1:0] head;
  logic [NUM_LANES-1:0] enc_pop;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // A two-slot block needs an idle lane with both slots free.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (alloc_two) begin
        eligible[lane] = slot_free[2 * lane] & slot_free[2 * lane + 1] & ~lane_busy[lane] &
                         (queue_count[lane] == 2'd0);
      end else begin
        eligible[lane] = slot_free[2 * lane] | slot_free[2 * lane + 1];
      end
    end
  end

  // Round-robin search from the lane after the last grant
  always_comb begin
    alloc_found = 1'b0;
    alloc_lane  = '0;
    for (int step = NUM_LANES - 1; step >= 0; step--) begin
      search_lane = rr_lane + 2'(step);
      if (eligible[search_lane]) begin
        alloc_found = 1'b1;
        alloc_lane  = search_lane;
      end
    end
  end

  assign alloc_gnt  = alloc_req & alloc_found;
  assign alloc_slot = ~alloc_two & ~slot_free[2 * alloc_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_lane <= '0;
    end else if (alloc_gnt) begin
      rr_lane <= alloc_lane + 2'd1;
    end
  end

  // ==========================================================================
  // Slot states
  // ==========================================================================

  always_comb begin
    slot_claim   = '0;
    slot_release = '0;

    if (alloc_gnt) begin
      slot_claim[2 * alloc_lane + alloc_slot] = 1'b1;
      if (alloc_two) begin
        slot_claim[2 * alloc_lane + 1] = 1'b1;
      end
    end

    if (fill_drop) begin
      slot_release[2 * fill_lane + fill_slot] = 1'b1;
      if (fill_two) begin
        slot_release[2 * fill_lane + 1] = 1'b1;
      end
    end

    if (free_valid) begin
      slot_release[2 * free_lane + free_slot] = 1'b1;
    end

    // The upper slot of a two-slot block is released once the lane has decoded it.
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (done_valid[lane] && lane_two[lane]) begin
        slot_release[2 * lane + 1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free | slot_release) & ~slot_claim;
    end
  end

  // ==========================================================================
  // Lane start queues
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      queue_push[lane]  = fill_done & (fill_lane == 2'(lane));
      start_valid[lane] = queue_count[lane] != 2'd0;
      start_slot[lane]  = queue_slot[lane][0];
      start_two[lane]   = queue_two[lane][0];
    end
  end

  assign start_fire = start_valid & start_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        queue_count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        queue_count[lane] <= queue_count[lane] + 2'(queue_push[lane]) - 2'(start_fire[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        queue_slot[lane] <= '0;
        queue_two[lane]  <= '0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (start_fire[lane]) begin
          queue_slot[lane][0] <= queue_slot[lane][1];
          queue_two[lane][0]  <= queue_two[lane][1];
        end
        if (queue_push[lane]) begin
          if ((queue_count[lane] == 2'd0) || ((queue_count[lane] == 2'd1) && start_fire[lane])) begin
            queue_slot[lane][0] <= fill_slot;
            queue_two[lane][0]  <= fill_two;
          end else begin
            queue_slot[lane][1] <= fill_slot;
            queue_two[lane][1]  <= fill_two;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Lane activity
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy <= '0;
      lane_slot <= '0;
      lane_two  <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (start_fire[lane]) begin
          lane_busy[lane] <= 1'b1;
          lane_slot[lane] <= start_slot[lane];
          lane_two[lane]  <= start_two[lane];
        end else if (done_valid[lane]) begin
          lane_busy[lane] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Encoder queue
  // ==========================================================================

  // Completion order is kept as an age matrix: older[a][b] is set when lane a finished before
  // lane b. Lanes that finish in the same cycle are ordered by index.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      head[lane] = pending[lane];
      for (int other = 0; other < NUM_LANES; other++) begin
        if ((other != lane) && pending[other] && older[other][lane]) begin
          head[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    enc_lane = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (head[lane]) begin
        enc_lane = 2'(lane);
      end
    end
  end

  assign enc_valid = |pending;
  assign enc_slot  = pending_slot[enc_lane];
  assign enc_pop   = head & {NUM_LANES{enc_ready}};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~enc_pop) | done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_slot <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (done_valid[lane]) begin
          pending_slot[lane] <= lane_slot[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        older[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int other = 0; other < NUM_LANES; other++) begin
          if (done_valid[other]) begin
            older[lane][other] <= (pending[lane] & ~enc_pop[lane]) | (done_valid[lane] & (lane < other));
          end else if (done_valid[lane]) begin
            older[lane][other] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
