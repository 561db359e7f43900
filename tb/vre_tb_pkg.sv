// -----------------------------------------------------------------------------
// vre_tb_pkg.sv  Register map, test volume and check counter
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package vre_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] REG_CONTROL           = 8'h00;
  localparam logic [7:0] REG_STATUS            = 8'h04;
  localparam logic [7:0] REG_IRQ_ENABLE        = 8'h08;
  localparam logic [7:0] REG_FRAME_CYCLES      = 8'h0C;
  localparam logic [7:0] REG_VOLUME_DIM        = 8'h10;
  localparam logic [7:0] REG_IMAGE_DIM         = 8'h14;
  localparam logic [7:0] REG_THRESHOLD         = 8'h18;
  localparam logic [7:0] REG_PARAMS            = 8'h1C;
  localparam logic [7:0] REG_VOLUME_ADDR_LO    = 8'h60;
  localparam logic [7:0] REG_VOLUME_ADDR_HI    = 8'h64;
  localparam logic [7:0] REG_REGION_MIN_LO     = 8'h68;
  localparam logic [7:0] REG_REGION_MIN_HI     = 8'h6C;
  localparam logic [7:0] REG_REGION_MAX_LO     = 8'h70;
  localparam logic [7:0] REG_REGION_MAX_HI     = 8'h74;
  localparam logic [7:0] REG_TABLE             = 8'h80;

  localparam int STATUS_BUSY                   = 0;
  localparam int STATUS_DONE                   = 1;
  localparam int STATUS_START_IGNORED          = 2;
  localparam int STATUS_AXI_ERROR              = 3;

  localparam logic [1:0] RESP_OKAY             = 2'b00;
  localparam logic [1:0] RESP_SLVERR           = 2'b10;

  localparam int TABLE_ENTRIES                 = 17;

  // Bits that a register stores, or zero for an address that software cannot write.
  function automatic logic [31:0] writable_bits(input logic [7:0] address);
    if (address >= REG_TABLE && address <= REG_TABLE + 8'd4 * (TABLE_ENTRIES - 1) && address[1:0] == 2'b00)
      return 32'hFFFF_FFFF;
    case (address)
      REG_IRQ_ENABLE:                                           return 32'h0000_0001;
      REG_VOLUME_DIM:                                           return 32'h1FF7_FDFF;
      REG_IMAGE_DIM:                                            return 32'h03FF_03FF;
      REG_THRESHOLD:                                            return 32'h0000_0FFF;
      8'h20, 8'h24, 8'h28:                                      return 32'h00FF_FFFF;
      8'h30, 8'h34, 8'h38, 8'h40, 8'h44, 8'h48,
      8'h50, 8'h54, 8'h58:                                      return 32'h0000_FFFF;
      REG_VOLUME_ADDR_LO, REG_REGION_MIN_LO, REG_REGION_MAX_LO: return 32'hFFFF_FF80;
      REG_VOLUME_ADDR_HI, REG_REGION_MIN_HI, REG_REGION_MAX_HI: return 32'h0000_00FF;
      default:                                                  return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_mapped(input logic [7:0] address);
    return writable_bits(address) != 0 || address == REG_CONTROL || address == REG_STATUS
           || address == REG_FRAME_CYCLES || address == REG_PARAMS;
  endfunction

  // ---------------------------------------------------------------------------
  // Test volume
  // ---------------------------------------------------------------------------

  typedef struct {
    int nx;
    int ny;
    int nz;
    int cx;
    int cy;
    int cz;
    int r2;
    int bias;
  } volume_t;

  function automatic logic [7:0] voxel(input volume_t volume, input int x, input int y, input int z);
    int d2;
    d2 = (x - volume.cx) * (x - volume.cx) + (y - volume.cy) * (y - volume.cy) + (z - volume.cz) * (z - volume.cz);
    if (d2 < volume.r2)
      return 8'((volume.bias + ((x * 7 + y * 13 + z * 29) & 63)) & 255);
    return 8'((x ^ y ^ z) & 15);
  endfunction

  // ---------------------------------------------------------------------------
  // Check counter
  // ---------------------------------------------------------------------------

  int failures = 0;
  int reported = 0;

  function automatic void fail(input string unit, input string message);
    failures++;
    if (reported < 40) begin
      reported++;
      $display("[%0.3f ns] CHECK FAIL %s: %s", $realtime, unit, message);
    end
  endfunction

endpackage
