// -----------------------------------------------------------------------------
// vre_tile_lerp.sv  Rounded 8-bit linear interpolation
// -----------------------------------------------------------------------------

module vre_tile_lerp (
  input  logic [7:0] low,
  input  logic [7:0] high,
  input  logic [7:0] fraction,
  output logic [7:0] result
);

  // low + (((high - low) * f + 128) >>> 8) is taken as the sum
  // low * (255 - f) + low + high * f + 128, shifted right by eight. Both
  // forms floor the same value, and this one needs no subtraction ahead of
  // the products, so all terms meet in one adder tree.
  logic [7:0]  inverse;
  logic [15:0] low_part;
  logic [15:0] high_part;
  logic [15:0] total;

  assign inverse   = ~fraction;
  assign low_part  = low * inverse;
  assign high_part = high * fraction;
  assign total     = low_part + high_part + 16'(low) + 16'd128;
  assign result    = total[15:8];

  logic unused_total;

  assign unused_total = ^total[7:0];

endmodule
