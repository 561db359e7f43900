// -----------------------------------------------------------------------------
// vre_prefetch.sv  Demand and neighbour lookup issue
// -----------------------------------------------------------------------------

module vre_prefetch (
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0]      step_pos,
  input  logic [2:0]      step_neg,
  input  logic [8:0]      dim_x,
  input  logic [8:0]      dim_y,
  input  logic [8:0]      dim_z,

  input  logic            lookup_valid,
  input  logic [5:0]      lookup_entry,
  input  logic [17:0]     lookup_brick,
  output logic            lookup_pop,

  input  logic            stall,
  input  logic            confirm,

  output logic            job_valid,
  output logic            job_demand,
  output logic [5:0]      job_entry,
  output logic [17:0]     job_brick,
  output logic [7:0]      job_needed,
  output logic [7:0]      job_py1,
  output logic [8*13-1:0] job_tag,
  output logic [8*13-1:0] job_tag_copy,
  output logic [7:0]      job_depth,

  output logic            busy
);

  // Demand lookups issue back to back. A demand stays held here until the
  // tag store places it, and a stall sends every held demand back to be
  // issued again in order, because the lookup behind a stalled one is
  // cancelled. Lookups of the next brick along each axis with a non-zero step
  // fill the cycles in which no demand is waiting, for the latest demand
  // only, and are dropped when a newer demand issues.
  localparam int HELD = 3;

  // ---------------------------------------------------------------------------
  // Volume limits
  // ---------------------------------------------------------------------------

  logic [5:0] pairs_x;
  logic [6:0] pairs_y;
  logic [6:0] pairs_z;
  logic [6:0] bricks [3];

  always_ff @(posedge clk) begin
    pairs_x   <= 6'((10'(dim_x) + 10'd7) >> 3);
    pairs_y   <= 7'((10'(dim_y) + 10'd3) >> 2);
    pairs_z   <= 7'((10'(dim_z) + 10'd3) >> 2);
    bricks[0] <= 7'((10'(dim_x) + 10'd3) >> 2);
    bricks[1] <= 7'((10'(dim_y) + 10'd3) >> 2);
    bricks[2] <= 7'((10'(dim_z) + 10'd3) >> 2);
  end

  // ---------------------------------------------------------------------------
  // Held demands
  // ---------------------------------------------------------------------------

  logic [5:0]  held_entry [HELD];
  logic [17:0] held_brick [HELD];
  logic [1:0]  held_count;
  logic [1:0]  issued_count;

  logic        issue_demand;
  logic        issue_held;
  logic [5:0]  issue_entry;
  logic [17:0] demand_brick;
  logic [2:0]  issue_neighbour;
  logic        issue;
  logic [17:0] issue_brick;

  logic [2:0]  neighbour_left;
  logic [17:0] neighbour_brick [3];
  logic [2:0]  next_neighbour_all;
  logic [17:0] next_neighbour_brick [3];

  // The choice of lookup does not depend on the stall, which arrives late
  // from the tag store and only withholds the issue.
  logic       held_due;
  logic       next_due;
  logic [2:0] neighbour_next;

  always_comb begin
    held_due     = issued_count < held_count;
    next_due     = !held_due && lookup_valid && held_count < 2'(HELD);
    issue_held   = !stall && held_due;
    lookup_pop   = !stall && next_due;
    issue_demand = issue_held || lookup_pop;
    issue_entry  = lookup_entry;
    demand_brick = lookup_brick;
    for (int h = 0; h < HELD; h++)
      if (held_due && issued_count == 2'(h)) begin
        issue_entry  = held_entry[h];
        demand_brick = held_brick[h];
      end

    neighbour_next = '0;
    if (!held_due && !next_due) begin
      if (neighbour_left[0])
        neighbour_next = 3'b001;
      else if (neighbour_left[1])
        neighbour_next = 3'b010;
      else if (neighbour_left[2])
        neighbour_next = 3'b100;
    end
    issue_neighbour = stall ? 3'b000 : neighbour_next;
    issue = issue_demand || |issue_neighbour;
    issue_brick = demand_brick;
    for (int a = 0; a < 3; a++)
      if (neighbour_next[a])
        issue_brick = neighbour_brick[a];
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [5:0] coordinate;
      coordinate = demand_brick[6*a +: 6];
      next_neighbour_brick[a] = demand_brick;
      if (step_pos[a]) begin
        next_neighbour_brick[a][6*a +: 6] = coordinate + 6'd1;
        next_neighbour_all[a] = 7'(coordinate) + 7'd1 < bricks[a];
      end else if (step_neg[a]) begin
        next_neighbour_brick[a][6*a +: 6] = coordinate - 6'd1;
        next_neighbour_all[a] = coordinate != 6'd0;
      end else begin
        next_neighbour_all[a] = 1'b0;
      end
    end
  end

  // A placed demand is always the oldest held one
  always_ff @(posedge clk) begin
    if (rst) begin
      held_count     <= '0;
      issued_count   <= '0;
      neighbour_left <= '0;
    end else begin
      held_count <= held_count + 2'(lookup_pop) - 2'(confirm);
      if (stall)
        issued_count <= '0;
      else
        issued_count <= issued_count + 2'(issue_demand) - 2'(confirm);
      if (issue_demand)
        neighbour_left <= next_neighbour_all;
      else
        neighbour_left <= neighbour_left & ~issue_neighbour;
    end

    for (int h = 0; h < HELD; h++) begin
      if (confirm) begin
        if (h + 1 < HELD) begin
          held_entry[h] <= held_entry[h+1];
          held_brick[h] <= held_brick[h+1];
        end
        if (lookup_pop && 2'(h) == held_count - 2'd1) begin
          held_entry[h] <= lookup_entry;
          held_brick[h] <= lookup_brick;
        end
      end else if (lookup_pop && 2'(h) == held_count) begin
        held_entry[h] <= lookup_entry;
        held_brick[h] <= lookup_brick;
      end
    end

    if (issue_demand)
      neighbour_brick <= next_neighbour_brick;
  end

  // ---------------------------------------------------------------------------
  // Pairs of the issued brick, one per bank
  // ---------------------------------------------------------------------------

  // Bank {px0, py0, pz0} takes pair (px, py, pz) of the brick with
  // px in {bx>>1, (bx+1)>>1}, py in {by, by+1}, pz in {bz, bz+1}. Pairs past
  // the volume are never looked up.
  logic [7:0]  issue_needed;
  logic [7:0]  issue_py1;
  logic [12:0] issue_tag [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [4:0] low_x;
      logic       step_x;
      logic       step_y;
      logic       step_z;
      logic [5:0] pair_x;
      logic [6:0] pair_y;
      logic [6:0] pair_z;
      low_x  = issue_brick[5:1];
      step_x = 1'(b >> 2) ^ low_x[0];
      step_y = 1'(b >> 1) ^ issue_brick[6];
      step_z = 1'(b) ^ issue_brick[12];
      pair_x = 6'(low_x) + 6'(step_x);
      pair_y = 7'(issue_brick[11:6]) + 7'(step_y);
      pair_z = 7'(issue_brick[17:12]) + 7'(step_z);
      issue_needed[b] = issue && (!step_x || issue_brick[0])
                     && pair_x < pairs_x && pair_y < pairs_y && pair_z < pairs_z;
      issue_py1[b] = pair_y[1];
      issue_tag[b] = {pair_x[4:1], pair_y[5:2], pair_z[5:1]};
    end
  end

  // Depth along the step, for the assembler's front-to-back order
  function automatic logic [7:0] depth_term(input logic [5:0] coordinate, input logic positive, input logic negative);
    if (positive)
      return {2'b00, coordinate};
    else if (negative)
      return {2'b00, 6'd63 - coordinate};
    else
      return 8'd0;
  endfunction

  assign job_depth = depth_term(job_brick[5:0], step_pos[0], step_neg[0])
                   + depth_term(job_brick[11:6], step_pos[1], step_neg[1])
                   + depth_term(job_brick[17:12], step_pos[2], step_neg[2]);

  always_ff @(posedge clk) begin
    if (rst)
      job_valid <= 1'b0;
    else
      job_valid <= issue;
    job_demand <= issue_demand;
    job_entry  <= issue_entry;
    job_brick  <= issue_brick;
    job_needed <= issue_needed;
    job_py1    <= issue_py1;
    for (int b = 0; b < 8; b++)
      job_tag[13*b +: 13] <= issue_tag[b];

    // The tag store compares each tag with 32 ways, so one set reads a copy
    for (int b = 0; b < 8; b++)
      job_tag_copy[13*b +: 13] <= issue_tag[b];
  end

  assign busy = held_count != '0 || neighbour_left != '0 || job_valid;

endmodule
