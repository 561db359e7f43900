// -----------------------------------------------------------------------------
// vre_tile_compositor.sv  Front-to-back compositing with early termination
// -----------------------------------------------------------------------------

module vre_tile_compositor
  import vre_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              message_valid,
  input  logic [KIND_W-1:0]                 message_kind,
  input  logic [INDEX_W-1:0]                message_index,
  input  logic [ACCUM_W-1:0]                message_threshold,
  input  logic                              packet_start,

  input  logic                              colour_valid,
  input  logic [2:0]                        colour_ray,
  input  logic [3:0][7:0]                   colour,

  output logic                              terminate_valid,
  output logic [2:0]                        terminate_ray,
  output logic [RAYS-1:0][3:0][ACCUM_W-1:0] accumulator,

  output logic [RAYS-1:0]                   rays_in_flight,
  output logic [RAYS-1:0]                   rays_nearly_opaque
);

  logic frame_clear;

  assign frame_clear = message_valid & (message_kind == KIND_FRAME);

  logic [ACCUM_W-1:0] threshold;

  always_ff @(posedge clk) begin
    if (frame_clear & (message_index == INDEX_W'(FRAME_BEATS - 1))) begin
      threshold <= message_threshold;
    end
  end

  // ---------------------------------------------------------------------------
  // Widening to 12 bits
  // ---------------------------------------------------------------------------

  logic [3:0][ACCUM_W-1:0] wide;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wide[c] = {colour[c], colour[c][7:4]};
    end
  end

  // ---------------------------------------------------------------------------
  // Opacity read
  // ---------------------------------------------------------------------------

  // A ray returns every eight cycles, and its opacity and colour are written
  // back within four cycles of this read, so no forwarding is needed.
  logic [RAYS-1:0]         terminated;

  logic                    entry_valid;
  logic [2:0]              entry_ray;
  logic [ACCUM_W-1:0]      entry_alpha;
  logic [ACCUM_W-1:0]      entry_transmittance;
  logic [3:0][ACCUM_W-1:0] entry_colour;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= colour_valid & ~terminated[colour_ray];
    end
    entry_ray           <= colour_ray;
    entry_alpha         <= accumulator[colour_ray][3];
    entry_transmittance <= ~accumulator[colour_ray][3];
    entry_colour        <= wide;
  end

  // ---------------------------------------------------------------------------
  // Weight multiply
  // ---------------------------------------------------------------------------

  logic [2*ACCUM_W-1:0] weight_product;

  assign weight_product = entry_transmittance * entry_colour[3];

  logic                    weight_valid;
  logic [2:0]              weight_ray;
  logic [ACCUM_W-1:0]      weight_alpha;
  logic [ACCUM_W-1:0]      weight;
  logic [2:0][ACCUM_W-1:0] weight_colour;

  logic unused_product;

  assign unused_product = ^weight_product[ACCUM_W-1:0];

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= entry_valid;
    end
    weight_ray    <= entry_ray;
    weight_alpha  <= entry_alpha;
    weight        <= weight_product[2*ACCUM_W-1:ACCUM_W];
    weight_colour <= entry_colour[2:0];
  end

  // ---------------------------------------------------------------------------
  // Opacity add and colour multiply
  // ---------------------------------------------------------------------------

  logic [ACCUM_W-1:0]        alpha_after;
  logic                      reached;
  logic [2:0][2*ACCUM_W-1:0] colour_product;

  always_comb begin
    alpha_after = weight_alpha + weight;
    reached     = (alpha_after >= threshold);
    for (int c = 0; c < 3; c++) begin
      colour_product[c] = weight * weight_colour[c];
    end
  end

  assign terminate_valid = weight_valid & reached;
  assign terminate_ray   = weight_ray;

  logic                    blend_valid;
  logic [2:0]              blend_ray;
  logic [2:0][ACCUM_W-1:0] blend_add;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= weight_valid;
    end
    blend_ray <= weight_ray;
    for (int c = 0; c < 3; c++) begin
      blend_add[c] <= colour_product[c][2*ACCUM_W-1:ACCUM_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | frame_clear | packet_start) begin
      terminated <= '0;
    end else if (terminate_valid) begin
      terminated[weight_ray] <= 1'b1;
    end
  end

  logic [2:0][ACCUM_W-1:0] colour_sum;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      colour_sum[c] = accumulator[blend_ray][c] + blend_add[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      if (packet_start) begin
        accumulator[r] <= '0;
      end else begin
        if (weight_valid & (weight_ray == 3'(r))) begin
          accumulator[r][3] <= alpha_after;
        end
        if (blend_valid & (blend_ray == 3'(r))) begin
          accumulator[r][2:0] <= colour_sum;
        end
      end
    end
  end

  // A ray whose transmittance has fallen below twice what termination
  // leaves is likely to end within a few samples, so it looks no further
  // ahead. The bound is 2 * threshold - 4095, kept from the frame message.
  logic signed [ACCUM_W+1:0] opaque_bound;

  always_ff @(posedge clk) begin
    opaque_bound <= ($signed({2'b00, threshold}) <<< 1) - (ACCUM_W+2)'(4095);
    for (int r = 0; r < RAYS; r++) begin
      rays_nearly_opaque[r] <= $signed({2'b00, accumulator[r][3]}) >= opaque_bound;
    end
  end

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      rays_in_flight[r] = (entry_valid & (entry_ray == 3'(r)))
                        | (weight_valid & (weight_ray == 3'(r)))
                        | (blend_valid & (blend_ray == 3'(r)));
    end
  end

endmodule
