// -----------------------------------------------------------------------------
// vre_tile_sampler.sv  Trilinear sampler, x then y then z
// -----------------------------------------------------------------------------

module vre_tile_sampler
  import vre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   frame_clear,

  input  logic                   sample_valid,
  input  logic [2:0]             sample_ray,
  input  logic [2:0][7:0]        sample_fraction,
  input  logic [2:0]             sample_parity,
  input  logic [7:0][7:0]        bank_voxel,

  output logic                   value_valid,
  output logic [2:0]             value_ray,
  output logic [7:0]             value,

  output logic [RAYS-1:0]        rays_in_flight
);

  // ---------------------------------------------------------------------------
  // Corners from banks
  // ---------------------------------------------------------------------------

  // Corner (dz, dy, dx) sits in the bank whose parities are those of the
  // corner, so the bank number is the corner number XOR the low bits of the
  // local coordinate.
  logic [7:0][7:0] corner;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      corner[c] = bank_voxel[3'(c) ^ sample_parity];
    end
  end

  logic            corner_valid;
  logic [2:0]      corner_ray;
  logic [7:0][7:0] corner_voxel;
  logic [2:0][7:0] corner_fraction;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= sample_valid;
    end
    corner_ray   <= sample_ray;
    corner_voxel <= corner;
    corner_fraction <= sample_fraction;
  end

  // ---------------------------------------------------------------------------
  // Lerps along x
  // ---------------------------------------------------------------------------

  logic [3:0][7:0] along_x;

  for (genvar e = 0; e < 4; e++) begin : g_lerp_x
    vre_tile_lerp u_lerp (
      .low      (corner_voxel[2*e]),
      .high     (corner_voxel[2*e+1]),
      .fraction (corner_fraction[0]),
      .result   (along_x[e])
    );
  end

  logic            x_valid;
  logic [2:0]      x_ray;
  logic [3:0][7:0] x_voxel;
  logic [1:0][7:0] x_fraction;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= corner_valid;
    end
    x_ray      <= corner_ray;
    x_voxel    <= along_x;
    x_fraction <= corner_fraction[2:1];
  end

  // ---------------------------------------------------------------------------
  // Lerps along y
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] along_y;

  for (genvar e = 0; e < 2; e++) begin : g_lerp_y
    vre_tile_lerp u_lerp (
      .low      (x_voxel[2*e]),
      .high     (x_voxel[2*e+1]),
      .fraction (x_fraction[0]),
      .result   (along_y[e])
    );
  end

  logic            y_valid;
  logic [2:0]      y_ray;
  logic [1:0][7:0] y_voxel;
  logic [7:0]      y_fraction;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_valid;
    end
    y_ray      <= x_ray;
    y_voxel    <= along_y;
    y_fraction <= x_fraction[1];
  end

  // ---------------------------------------------------------------------------
  // Lerp along z
  // ---------------------------------------------------------------------------

  logic [7:0] along_z;

  vre_tile_lerp u_lerp_z (
    .low      (y_voxel[0]),
    .high     (y_voxel[1]),
    .fraction (y_fraction),
    .result   (along_z)
  );

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= y_valid;
    end
    value_ray <= y_ray;
    value     <= along_z;
  end

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      rays_in_flight[r] = (corner_valid & (corner_ray == 3'(r)))
                        | (x_valid & (x_ray == 3'(r)))
                        | (y_valid & (y_ray == 3'(r)))
                        | (value_valid & (value_ray == 3'(r)));
    end
  end

endmodule
