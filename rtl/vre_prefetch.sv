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

  output logic            busy
);

  // A request is looked up as its own brick, then as the next brick along
  // each axis with a non-zero step, one a cycle. The next request is taken
  // only once the demand lookup has been placed, because a stall sends the
  // whole sequence back to its start.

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
  // Current request
  // ---------------------------------------------------------------------------

  logic        current_valid;
  logic [5:0]  current_entry;
  logic [17:0] current_brick;
  logic        demand_due;
  logic        placed;
  logic [2:0]  neighbour_all;
  logic [2:0]  neighbour_left;
  logic [17:0] neighbour_brick [3];

  logic        finished;
  logic        issue;
  logic        issue_demand;
  logic [2:0]  issue_neighbour;
  logic [17:0] issue_brick;

  logic [2:0]  next_neighbour_all;
  logic [17:0] next_neighbour_brick [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [5:0] coordinate;
      coordinate = lookup_brick[6*a +: 6];
      next_neighbour_brick[a] = lookup_brick;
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

  always_comb begin
    issue_demand    = current_valid && demand_due && !stall;
    issue_neighbour = '0;
    if (current_valid && !demand_due && !stall) begin
      if (neighbour_left[0])
        issue_neighbour = 3'b001;
      else if (neighbour_left[1])
        issue_neighbour = 3'b010;
      else if (neighbour_left[2])
        issue_neighbour = 3'b100;
    end
    finished   = !current_valid || (!demand_due && (neighbour_left & ~issue_neighbour) == 3'd0 && placed);
    lookup_pop = finished && lookup_valid && !stall;
    issue = issue_demand || |issue_neighbour;
    issue_brick = current_brick;
    for (int a = 0; a < 3; a++)
      if (issue_neighbour[a])
        issue_brick = neighbour_brick[a];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid  <= 1'b0;
      demand_due     <= 1'b0;
      placed         <= 1'b0;
      neighbour_left <= '0;
    end else if (lookup_pop) begin
      current_valid  <= 1'b1;
      demand_due     <= 1'b1;
      placed         <= 1'b0;
      neighbour_left <= next_neighbour_all;
    end else if (finished) begin
      current_valid  <= 1'b0;
    end else if (stall) begin
      demand_due     <= 1'b1;
      neighbour_left <= neighbour_all;
    end else begin
      if (issue_demand)
        demand_due <= 1'b0;
      neighbour_left <= neighbour_left & ~issue_neighbour;
      if (confirm)
        placed <= 1'b1;
    end
    if (lookup_pop) begin
      current_entry   <= lookup_entry;
      current_brick   <= lookup_brick;
      neighbour_all   <= next_neighbour_all;
      neighbour_brick <= next_neighbour_brick;
    end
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

  always_ff @(posedge clk) begin
    if (rst)
      job_valid <= 1'b0;
    else
      job_valid <= issue;
    job_demand <= issue_demand;
    job_entry  <= current_entry;
    job_brick  <= issue_brick;
    job_needed <= issue_needed;
    job_py1    <= issue_py1;
    for (int b = 0; b < 8; b++)
      job_tag[13*b +: 13] <= issue_tag[b];
  end

  assign busy = current_valid || job_valid;

endmodule
