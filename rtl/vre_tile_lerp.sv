// -----------------------------------------------------------------------------
// vre_tile_lerp.sv  Rounded 8-bit linear interpolation
// -----------------------------------------------------------------------------

module vre_tile_lerp (
  input  logic [7:0] low,
  input  logic [7:0] high,
  input  logic [7:0] fraction,
  output logic [7:0] result
);

  logic signed [8:0]  difference;
  logic signed [17:0] scaled;
  logic signed [17:0] total;

  // The low end is added at weight 256 inside the product sum, so the
  // arithmetic shift of the rounded product and the final add become one
  // carry chain.
  assign difference = $signed({1'b0, high}) - $signed({1'b0, low});
  assign scaled     = difference * $signed({1'b0, fraction});
  assign total      = scaled + $signed({2'b00, low, 8'd128});
  assign result     = total[15:8];

  logic unused_total;

  assign unused_total = ^{total[17:16], total[7:0]};

endmodule
