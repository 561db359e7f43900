// -----------------------------------------------------------------------------
// vre_tile_classifier.sv  Opacity and colour table lookup
// -----------------------------------------------------------------------------

module vre_tile_classifier
  import vre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   message_valid,
  input  logic [KIND_W-1:0]      message_kind,
  input  logic [INDEX_W-1:0]     message_index,
  input  logic [BUS_W-1:0]       message_data,

  input  logic                   value_valid,
  input  logic [2:0]             value_ray,
  input  logic [7:0]             value,

  output logic                   colour_valid,
  output logic [2:0]             colour_ray,
  output logic [3:0][7:0]        colour,

  output logic [RAYS-1:0]        rays_in_flight
);

  logic frame_clear;

  assign frame_clear = message_valid & (message_kind == KIND_FRAME);

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------

  logic [TABLE_ENTRIES-1:0][31:0] entry;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (frame_clear & (message_index == INDEX_W'(i / 8))) begin
        entry[i] <= message_data[32*(i % 8) +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment lookup
  // ---------------------------------------------------------------------------

  logic [3:0]      segment;
  logic [31:0]     low_entry;
  logic [31:0]     high_entry;

  always_comb begin
    segment    = value[7:4];
    low_entry  = entry[segment];
    high_entry = entry[5'(segment) + 5'd1];
  end

  logic            lookup_valid;
  logic [2:0]      lookup_ray;
  logic [31:0]     lookup_low;
  logic [31:0]     lookup_high;
  logic [3:0]      lookup_fraction;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= value_valid;
    end
    lookup_ray      <= value_ray;
    lookup_low      <= low_entry;
    lookup_high     <= high_entry;
    lookup_fraction <= value[3:0];
  end

  // ---------------------------------------------------------------------------
  // Channel lerps
  // ---------------------------------------------------------------------------

  logic [3:0][7:0] channel;

  for (genvar c = 0; c < 4; c++) begin : g_lerp_channel
    vre_tile_lerp u_lerp (
      .low      (lookup_low[8*c +: 8]),
      .high     (lookup_high[8*c +: 8]),
      .fraction ({lookup_fraction, 4'b0000}),
      .result   (channel[c])
    );
  end

  // The compositor registers the channels together with the ray's opacity.
  assign colour_valid = lookup_valid;
  assign colour_ray   = lookup_ray;
  assign colour       = channel;

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      rays_in_flight[r] = lookup_valid & (lookup_ray == 3'(r));
    end
  end

endmodule
