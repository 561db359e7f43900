// -----------------------------------------------------------------------------
// vre_tile_requests.sv  Front-most brick request and slot reservation
// -----------------------------------------------------------------------------

module vre_tile_requests
  import vre_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    frame_clear,

  input  logic [RAYS-1:0]                         ray_active,
  input  logic [RAYS-1:0][BRICK_ID_W-1:0]         ray_brick,
  input  logic [2:0]                              step_positive,
  input  logic [2:0]                              step_negative,

  input  logic [BRICK_SLOTS-1:0]                  slot_valid,
  input  logic [BRICK_SLOTS-1:0]                  slot_arrived,
  input  logic [BRICK_SLOTS-1:0][BRICK_ID_W-1:0]  slot_brick,

  output logic                                    reserve_valid,
  output logic [BRICK_SLOTS-1:0]                  reserve_slot,
  output logic [BRICK_ID_W-1:0]                   reserve_brick,

  output logic                                    request_pending,
  output logic                                    request_valid,
  output logic [BRICK_ID_W-1:0]                   request_brick,
  input  logic                                    request_sent
);

  localparam int DepthW = 9;

  // ---------------------------------------------------------------------------
  // Rays against slots
  // ---------------------------------------------------------------------------

  logic [RAYS-1:0][BRICK_SLOTS-1:0] same_brick;
  logic [RAYS-1:0]                  held;
  logic [BRICK_SLOTS-1:0]           in_use;
  logic [RAYS-1:0]                  waiting;

  always_comb begin
    in_use = '0;
    for (int r = 0; r < RAYS; r++) begin
      for (int s = 0; s < BRICK_SLOTS; s++) begin
        same_brick[r][s] = (ray_brick[r] == slot_brick[s]);
        in_use[s]        = in_use[s] | (ray_active[r] & same_brick[r][s]);
      end
      held[r]    = |(same_brick[r] & slot_valid);
      waiting[r] = ray_active[r] & ~held[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Depth along the step
  // ---------------------------------------------------------------------------

  logic signed [DepthW-1:0] depth [RAYS];

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      depth[r] = '0;
      for (int a = 0; a < 3; a++) begin
        if (step_positive[a]) begin
          depth[r] = depth[r] + DepthW'({3'b000, ray_brick[r][6*a +: 6]});
        end else if (step_negative[a]) begin
          depth[r] = depth[r] - DepthW'({3'b000, ray_brick[r][6*a +: 6]});
        end
      end
    end
  end

  logic [RAYS-1:0]                    candidate;
  logic signed [DepthW-1:0] candidate_depth [RAYS];

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      candidate <= '0;
    end else begin
      candidate <= waiting;
    end
    for (int r = 0; r < RAYS; r++) begin
      candidate_depth[r] <= depth[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Front-most pick
  // ---------------------------------------------------------------------------

  // Pairs are reduced with the lower index winning ties, over two cycles.
  logic [1:0]                   half_valid;
  logic [1:0][2:0]              half_ray;
  logic signed [DepthW-1:0]     half_depth [2];

  logic [3:0]                   quarter_valid;
  logic [3:0][2:0]              quarter_ray;
  logic signed [DepthW-1:0]     quarter_depth [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (candidate[2*q] & (~candidate[2*q+1] | (candidate_depth[2*q] <= candidate_depth[2*q+1]))) begin
        quarter_valid[q] = 1'b1;
        quarter_ray[q]   = 3'(2*q);
        quarter_depth[q] = candidate_depth[2*q];
      end else begin
        quarter_valid[q] = candidate[2*q+1];
        quarter_ray[q]   = 3'(2*q+1);
        quarter_depth[q] = candidate_depth[2*q+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst | frame_clear) begin
        half_valid[h] <= 1'b0;
      end else begin
        half_valid[h] <= quarter_valid[2*h] | quarter_valid[2*h+1];
      end
      if (quarter_valid[2*h] & (~quarter_valid[2*h+1] | (quarter_depth[2*h] <= quarter_depth[2*h+1]))) begin
        half_ray[h]   <= quarter_ray[2*h];
        half_depth[h] <= quarter_depth[2*h];
      end else begin
        half_ray[h]   <= quarter_ray[2*h+1];
        half_depth[h] <= quarter_depth[2*h+1];
      end
    end
  end

  logic       pick_valid;
  logic [2:0] pick_ray;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |half_valid;
    end
    if (half_valid[0] & (~half_valid[1] | (half_depth[0] <= half_depth[1]))) begin
      pick_ray <= half_ray[0];
    end else begin
      pick_ray <= half_ray[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------------

  // The pick is a few cycles old, so the brick is read again from the ray
  // and checked against the slots as they are now before a slot is taken.
  // A slot may be taken in the cycle in which its last sample reads it. The
  // new image arrives a request round trip later, so that read is safe.
  logic [BRICK_ID_W-1:0]  pick_brick;
  logic                   pick_held;
  logic [BRICK_SLOTS-1:0] free;

  always_comb begin
    pick_brick = ray_brick[pick_ray];
    pick_held  = 1'b0;
    for (int s = 0; s < BRICK_SLOTS; s++) begin
      pick_held = pick_held | (slot_valid[s] & (slot_brick[s] == pick_brick));
      free[s]   = ~slot_valid[s] | (slot_arrived[s] & ~in_use[s]);
    end
  end

  assign reserve_valid = pick_valid & ray_active[pick_ray] & ~pick_held & (|free) & ~request_pending;
  assign reserve_brick = pick_brick;

  always_comb begin
    reserve_slot = '0;
    for (int s = BRICK_SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        reserve_slot = '0;
        reserve_slot[s] = 1'b1;
      end
    end
  end

  // The request leaves the pending state a cycle after it enters the return
  // chain, and is not offered again in that cycle.
  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      request_pending <= 1'b0;
    end else if (reserve_valid) begin
      request_pending <= 1'b1;
    end else if (request_sent) begin
      request_pending <= 1'b0;
    end
  end

  assign request_valid = request_pending & ~request_sent;

  always_ff @(posedge clk) begin
    if (reserve_valid) begin
      request_brick <= pick_brick;
    end
  end

endmodule
