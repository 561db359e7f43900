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
  input  logic [RAYS-1:0]                         ray_ahead_valid,
  input  logic [RAYS-1:0][BRICK_ID_W-1:0]         ray_ahead,
  input  logic [RAYS-1:0]                         ray_nearly_opaque,
  input  logic [2:0]                              step_positive,
  input  logic [2:0]                              step_negative,

  input  logic [BRICK_SLOTS-1:0]                  slot_valid,
  input  logic [BRICK_SLOTS-1:0]                  slot_arrived,
  input  logic [BRICK_SLOTS-1:0]                  slot_empty,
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
  localparam int KeyW   = DepthW + 1;

  // ---------------------------------------------------------------------------
  // Rays against slots
  // ---------------------------------------------------------------------------

  // A slot that holds an empty brick covers its whole region, because the
  // region tables decide emptiness for a region.
  logic [BRICK_SLOTS-1:0] covers_region;

  assign covers_region = slot_arrived & slot_empty;

  function automatic logic holds(input logic [BRICK_ID_W-1:0] slot, input logic region_wide,
                                 input logic [BRICK_ID_W-1:0] brick);
    if (region_wide) begin
      return (slot[17:14] == brick[17:14]) & (slot[11:8] == brick[11:8]) & (slot[5:2] == brick[5:2]);
    end else begin
      return slot == brick;
    end
  endfunction

  logic [RAYS-1:0][BRICK_SLOTS-1:0] same_brick;
  logic [RAYS-1:0][BRICK_SLOTS-1:0] same_ahead;
  logic [RAYS-1:0]                  held;
  logic [RAYS-1:0]                  ahead_held;
  logic [BRICK_SLOTS-1:0]           in_use;
  logic [RAYS-1:0]                  waiting;
  logic [RAYS-1:0]                  wanted;

  always_comb begin
    in_use = '0;
    for (int r = 0; r < RAYS; r++) begin
      for (int s = 0; s < BRICK_SLOTS; s++) begin
        same_brick[r][s] = holds(slot_brick[s], covers_region[s], ray_brick[r]);
        same_ahead[r][s] = holds(slot_brick[s], covers_region[s], ray_ahead[r]);
        in_use[s]        = in_use[s] | (ray_active[r] & same_brick[r][s]);
      end
      held[r]       = |(same_brick[r] & slot_valid);
      ahead_held[r] = |(same_ahead[r] & slot_valid);
      waiting[r]    = ray_active[r] & ~held[r];
      wanted[r]     = ray_active[r] & ray_ahead_valid[r] & ~ray_nearly_opaque[r] & ~ahead_held[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Coordinates counted along the step
  // ---------------------------------------------------------------------------

  // A ray's brick coordinates only move in the sign of the step. Counted in
  // that sign (63 - c where the step is negative, 0 where it is zero), every
  // coordinate of a ray grows as it marches, and their sum orders the rays
  // front to back exactly as the signed depth does. The counted coordinates
  // are registered, so depth is a cycle old and the rear corner three. Both
  // only order requests and choose spare slots.
  function automatic logic [5:0] forward(input logic [5:0] coordinate, input logic positive,
                                         input logic negative);
    if (positive) begin
      return coordinate;
    end else if (negative) begin
      return 6'd63 - coordinate;
    end else begin
      return 6'd0;
    end
  endfunction

  logic [RAYS-1:0][2:0][5:0] ray_forward;
  logic [RAYS-1:0]           ray_counted;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      for (int a = 0; a < 3; a++) begin
        ray_forward[r][a] <= forward(ray_brick[r][6*a +: 6], step_positive[a], step_negative[a]);
      end
    end
    if (rst | frame_clear) begin
      ray_counted <= '0;
    end else begin
      ray_counted <= ray_active;
    end
  end

  logic [RAYS-1:0][DepthW-1:0] depth;

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      depth[r] = DepthW'(ray_forward[r][0]) + DepthW'(ray_forward[r][1]) + DepthW'(ray_forward[r][2]);
    end
  end

  // ---------------------------------------------------------------------------
  // Slots that no ray can reach
  // ---------------------------------------------------------------------------

  // The rear corner of the active rays is the least counted coordinate on
  // each axis, and a held brick below it on some axis will never be entered
  // again. An empty slot is judged by its region. The least is taken over a
  // tree of pairs in two cycles, with idle rays out of the count.
  logic [2:0][5:0]        corner;
  logic [BRICK_SLOTS-1:0] reachable;

  function automatic logic [5:0] least_of(input logic [5:0] first, input logic [5:0] second);
    return (second < first) ? second : first;
  endfunction

  logic [2:0][RAYS-1:0][5:0] candidate_place;
  logic [2:0][3:0][5:0]      least_quarter;
  logic [2:0][1:0][5:0]      least_half;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int r = 0; r < RAYS; r++) begin
        candidate_place[a][r] = ray_counted[r] ? ray_forward[r][a] : 6'd63;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      for (int q = 0; q < 4; q++) begin
        least_quarter[a][q] <= least_of(candidate_place[a][2*q], candidate_place[a][2*q+1]);
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int h = 0; h < 2; h++) begin
        least_half[a][h] = least_of(least_quarter[a][2*h], least_quarter[a][2*h+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      corner[a] <= least_of(least_half[a][0], least_half[a][1]);
    end
  end

  always_comb begin
    for (int s = 0; s < BRICK_SLOTS; s++) begin
      reachable[s] = 1'b1;
      for (int a = 0; a < 3; a++) begin
        logic [5:0] place;
        place = forward(slot_brick[s][6*a +: 6], step_positive[a], step_negative[a]);
        if (covers_region[s]) begin
          reachable[s] = reachable[s] & (place[5:2] >= corner[a][5:2]);
        end else begin
          reachable[s] = reachable[s] & (place >= corner[a]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  // A ray waiting for its own brick comes before every look-ahead, and
  // look-aheads follow the depth of their ray. The key is the kind above the
  // depth, so one unsigned compare orders both.
  logic [RAYS-1:0]           candidate;
  logic [RAYS-1:0][KeyW-1:0] candidate_key;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      candidate <= '0;
    end else begin
      candidate <= waiting | wanted;
    end
    for (int r = 0; r < RAYS; r++) begin
      candidate_key[r] <= {~waiting[r], depth[r]};
    end
  end

  // ---------------------------------------------------------------------------
  // Front-most pick
  // ---------------------------------------------------------------------------

  // Pairs are reduced with the lower index winning ties, over two cycles.
  logic [1:0]           half_valid;
  logic [1:0][2:0]      half_ray;
  logic [1:0][KeyW-1:0] half_key;

  logic [3:0]           quarter_valid;
  logic [3:0][2:0]      quarter_ray;
  logic [3:0][KeyW-1:0] quarter_key;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (candidate[2*q] & (~candidate[2*q+1] | (candidate_key[2*q] <= candidate_key[2*q+1]))) begin
        quarter_valid[q] = 1'b1;
        quarter_ray[q]   = 3'(2*q);
        quarter_key[q]   = candidate_key[2*q];
      end else begin
        quarter_valid[q] = candidate[2*q+1];
        quarter_ray[q]   = 3'(2*q+1);
        quarter_key[q]   = candidate_key[2*q+1];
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
      if (quarter_valid[2*h] & (~quarter_valid[2*h+1] | (quarter_key[2*h] <= quarter_key[2*h+1]))) begin
        half_ray[h] <= quarter_ray[2*h];
        half_key[h] <= quarter_key[2*h];
      end else begin
        half_ray[h] <= quarter_ray[2*h+1];
        half_key[h] <= quarter_key[2*h+1];
      end
    end
  end

  logic       pick_valid;
  logic       pick_ahead;
  logic [2:0] pick_ray;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |half_valid;
    end
    if (half_valid[0] & (~half_valid[1] | (half_key[0] <= half_key[1]))) begin
      pick_ray   <= half_ray[0];
      pick_ahead <= half_key[0][KeyW-1];
    end else begin
      pick_ray   <= half_ray[1];
      pick_ahead <= half_key[1][KeyW-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------------

  // The pick is a few cycles old, so the brick is read again from the ray
  // and checked against the slots as they are now before a slot is taken.
  // A slot may be taken in the cycle in which its last sample reads it. The
  // new image arrives a request round trip later, so that read is safe.
  // A look-ahead only takes a spare slot, one that no ray will enter again,
  // while a waiting ray takes any free slot, spare ones first.
  logic [BRICK_ID_W-1:0]  pick_brick;
  logic                   pick_live;
  logic                   pick_held;
  logic [BRICK_SLOTS-1:0] free;
  logic [BRICK_SLOTS-1:0] spare;
  logic [BRICK_SLOTS-1:0] usable;

  always_comb begin
    pick_brick = pick_ahead ? ray_ahead[pick_ray] : ray_brick[pick_ray];
    pick_live  = ray_active[pick_ray] & (~pick_ahead | ray_ahead_valid[pick_ray]);
    pick_held  = 1'b0;
    for (int s = 0; s < BRICK_SLOTS; s++) begin
      pick_held = pick_held | (slot_valid[s] & holds(slot_brick[s], covers_region[s], pick_brick));
      free[s]   = ~slot_valid[s] | (slot_arrived[s] & ~in_use[s]);
      spare[s]  = free[s] & (~slot_valid[s] | ~reachable[s]);
    end
    if (pick_ahead | (|spare)) begin
      usable = spare;
    end else begin
      usable = free;
    end
  end

  assign reserve_valid = pick_valid & pick_live & ~pick_held & (|usable) & ~request_pending;
  assign reserve_brick = pick_brick;

  always_comb begin
    reserve_slot = '0;
    for (int s = BRICK_SLOTS - 1; s >= 0; s--) begin
      if (usable[s]) begin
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
