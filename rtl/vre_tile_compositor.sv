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
  // back within five cycles of this read, so no forwarding is needed.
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

  // Each 12 x 12 product is split on the second factor into two 12 x 6
  // products a stage ahead of their sum. The low product only adds above
  // its sixth bit, because (h * 64 + l) >> 12 equals (h + (l >> 6)) >> 6.
  logic                    product_valid;
  logic [2:0]              product_ray;
  logic [ACCUM_W-1:0]      product_alpha;
  logic [17:0]             product_high;
  logic [11:0]             product_low;
  logic [2:0][ACCUM_W-1:0] product_colour;

  logic [17:0] weight_high_full;
  logic [17:0] weight_low_full;

  assign weight_high_full = entry_transmittance * entry_colour[3][11:6];
  assign weight_low_full  = entry_transmittance * entry_colour[3][5:0];

  logic unused_weight_low;

  assign unused_weight_low = ^weight_low_full[5:0];

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= entry_valid;
    end
    product_ray    <= entry_ray;
    product_alpha  <= entry_alpha;
    product_high   <= weight_high_full;
    product_low    <= weight_low_full[17:6];
    product_colour <= entry_colour[2:0];
  end

  logic [17:0] weight_sum;

  assign weight_sum = product_high + 18'(product_low);

  logic                    weight_valid;
  logic [2:0]              weight_ray;
  logic [ACCUM_W-1:0]      weight_alpha;
  logic [ACCUM_W-1:0]      weight;
  logic [2:0][ACCUM_W-1:0] weight_colour;

  logic unused_weight_sum;

  assign unused_weight_sum = ^weight_sum[5:0];

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= product_valid;
    end
    weight_ray    <= product_ray;
    weight_alpha  <= product_alpha;
    weight        <= weight_sum[17:6];
    weight_colour <= product_colour;
  end

  // ---------------------------------------------------------------------------
  // Opacity add and colour multiply
  // ---------------------------------------------------------------------------

  logic [ACCUM_W-1:0]  alpha_after;
  logic                reached;
  logic [2:0][17:0]    colour_high_full;
  logic [2:0][17:0]    colour_low_full;

  always_comb begin
    alpha_after = weight_alpha + weight;
    reached     = weight_valid & (alpha_after >= threshold);
    for (int c = 0; c < 3; c++) begin
      colour_high_full[c] = weight * weight_colour[c][11:6];
      colour_low_full[c]  = weight * weight_colour[c][5:0];
    end
  end

  logic                    tint_valid;
  logic [2:0]              tint_ray;
  logic [2:0][17:0]        tint_high;
  logic [2:0][11:0]        tint_low;

  logic unused_colour_low;

  always_comb begin
    unused_colour_low = 1'b0;
    for (int c = 0; c < 3; c++) begin
      unused_colour_low = unused_colour_low ^ (^colour_low_full[c][5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      tint_valid <= 1'b0;
    end else begin
      tint_valid <= weight_valid;
    end
    tint_ray <= weight_ray;
    for (int c = 0; c < 3; c++) begin
      tint_high[c] <= colour_high_full[c];
      tint_low[c]  <= colour_low_full[c][17:6];
    end
  end

  // Termination reaches the ray state a cycle late. The compositor's own
  // flag squashes the ray's later samples from the cycle after the add.
  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      terminate_valid <= 1'b0;
    end else begin
      terminate_valid <= reached;
    end
    terminate_ray <= weight_ray;
  end

  // ---------------------------------------------------------------------------
  // Colour sum
  // ---------------------------------------------------------------------------

  // The ray's colour is read a cycle ahead of the add. Its previous sample
  // wrote it at least seven cycles earlier, so the copy is current.
  logic                    blend_valid;
  logic [2:0]              blend_ray;
  logic [2:0][ACCUM_W-1:0] blend_add;
  logic [2:0][ACCUM_W-1:0] blend_base;
  logic [2:0][17:0]        tint_sum;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      tint_sum[c] = tint_high[c] + 18'(tint_low[c]);
    end
  end

  logic unused_tint_sum;

  always_comb begin
    unused_tint_sum = 1'b0;
    for (int c = 0; c < 3; c++) begin
      unused_tint_sum = unused_tint_sum ^ (^tint_sum[c][5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= tint_valid;
    end
    blend_ray <= tint_ray;
    for (int c = 0; c < 3; c++) begin
      blend_add[c]  <= tint_sum[c][17:6];
      blend_base[c] <= accumulator[tint_ray][c];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | frame_clear | packet_start) begin
      terminated <= '0;
    end else if (reached) begin
      terminated[weight_ray] <= 1'b1;
    end
  end

  logic [2:0][ACCUM_W-1:0] colour_sum;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      colour_sum[c] = blend_base[c] + blend_add[c];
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
                        | (product_valid & (product_ray == 3'(r)))
                        | (weight_valid & (weight_ray == 3'(r)))
                        | (tint_valid & (tint_ray == 3'(r)))
                        | (blend_valid & (blend_ray == 3'(r)));
    end
  end

endmodule
