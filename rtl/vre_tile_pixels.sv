// -----------------------------------------------------------------------------
// vre_tile_pixels.sv  Pixel rounding and hold for the return chain
// -----------------------------------------------------------------------------

module vre_tile_pixels
  import vre_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              message_valid,
  input  logic [KIND_W-1:0]                 message_kind,
  input  logic [INDEX_W-1:0]                message_index,
  input  logic [TAG_W-1:0]                  message_tag,
  input  logic                              packet_start,

  input  logic [RAYS-1:0]                   ray_active,
  input  logic [RAYS-1:0]                   rays_in_flight,
  input  logic [RAYS-1:0][3:0][ACCUM_W-1:0] accumulator,
  input  logic                              request_pending,

  output logic                              pixel_valid,
  output logic [PIX_DATA_W-1:0]             pixel_data,
  input  logic                              pixel_sent,
  output logic                              pixels_clear
);

  logic frame_clear;

  assign frame_clear = message_valid & (message_kind == KIND_FRAME);

  // ---------------------------------------------------------------------------
  // Packet origin
  // ---------------------------------------------------------------------------

  // The origin of a waiting descriptor takes over when its packet starts
  logic [9:0] next_origin_x;
  logic [9:0] next_origin_y;
  logic [9:0] origin_x;
  logic [9:0] origin_y;

  always_ff @(posedge clk) begin
    if (message_valid & (message_kind == KIND_DESC) & (message_index == '0)) begin
      next_origin_x <= message_tag[9:0];
      next_origin_y <= message_tag[19:10];
    end
    if (packet_start) begin
      origin_x <= next_origin_x;
      origin_y <= next_origin_y;
    end
  end

  // ---------------------------------------------------------------------------
  // Finished rays
  // ---------------------------------------------------------------------------

  // A ray is finished once it issues no more and none of its samples is
  // still in the pipeline, because a late sample may still be composited.
  // The idle flags are a cycle old. A ray that has gone idle stays idle
  // until the next packet starts, so the old flags are cleared at the start.
  logic [RAYS-1:0] unsent;
  logic [RAYS-1:0] idle;
  logic [RAYS-1:0] finished;
  logic            hold_valid;
  logic [2:0]      hold_ray;
  logic [2:0]      pick_ray;

  always_ff @(posedge clk) begin
    if (rst | frame_clear | packet_start) begin
      idle <= '0;
    end else begin
      idle <= ~ray_active & ~rays_in_flight;
    end
  end

  assign finished = unsent & idle;

  always_comb begin
    pick_ray = '0;
    for (int r = RAYS - 1; r >= 0; r--) begin
      if (finished[r]) begin
        pick_ray = 3'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      unsent <= '0;
    end else if (packet_start) begin
      unsent <= '1;
    end else if (pixel_sent) begin
      unsent[hold_ray] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------

  logic [3:0][7:0] rounded;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [ACCUM_W:0] biased;
      biased = {1'b0, accumulator[pick_ray][c]} + (ACCUM_W + 1)'(8);
      rounded[c] = biased[ACCUM_W] ? 8'd255 : biased[ACCUM_W-1:4];
    end
  end

  // ---------------------------------------------------------------------------
  // Hold register
  // ---------------------------------------------------------------------------

  logic [PIX_DATA_W-1:0] hold_data;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      hold_valid <= 1'b0;
    end else if (pixel_sent) begin
      hold_valid <= 1'b0;
    end else if (~hold_valid & (|finished)) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold_valid) begin
      hold_ray  <= pick_ray;
      hold_data <= {origin_y + 10'(pick_ray[2]), origin_x + 10'(pick_ray[1:0]), rounded};
    end
  end

  // A packet's pixel waits while the tile holds an unsent request, so the
  // request reaches the top no later than the pixel.
  assign pixel_valid  = hold_valid & ~request_pending & ~pixel_sent;
  assign pixels_clear = ~(|unsent) & ~hold_valid;
  assign pixel_data   = hold_data;

endmodule
