// -----------------------------------------------------------------------------
// vre_tile_bus.sv  Column bus stage and return chain
// -----------------------------------------------------------------------------

module vre_tile_bus
  import vre_pkg::*;
(
  input  logic                  clk,

  input  logic                  bus_in_valid,
  input  logic [KIND_W-1:0]     bus_in_kind,
  input  logic [MASK_W-1:0]     bus_in_mask,
  input  logic [INDEX_W-1:0]    bus_in_index,
  input  logic [TAG_W-1:0]      bus_in_tag,
  input  logic [BUS_W-1:0]      bus_in_data,
  input  logic                  bus_in_stop,
  input  logic                  bus_in_reset,

  output logic                  bus_out_valid,
  output logic [KIND_W-1:0]     bus_out_kind,
  output logic [MASK_W-1:0]     bus_out_mask,
  output logic [INDEX_W-1:0]    bus_out_index,
  output logic [TAG_W-1:0]      bus_out_tag,
  output logic [BUS_W-1:0]      bus_out_data,
  output logic                  bus_out_stop,
  output logic                  bus_out_reset,

  input  logic                  ret_in_req_valid,
  input  logic [BRICK_ID_W-1:0] ret_in_req_brick,
  input  logic [ROW_W-1:0]      ret_in_req_row,
  input  logic                  ret_in_pix_valid,
  input  logic [PIX_DATA_W-1:0] ret_in_pix_data,
  input  logic [ROW_W-1:0]      ret_in_pix_row,

  output logic                  ret_out_req_valid,
  output logic [BRICK_ID_W-1:0] ret_out_req_brick,
  output logic [ROW_W-1:0]      ret_out_req_row,
  output logic                  ret_out_pix_valid,
  output logic [PIX_DATA_W-1:0] ret_out_pix_data,
  output logic [ROW_W-1:0]      ret_out_pix_row,

  output logic                  rst,
  output logic                  message_valid,
  output logic [KIND_W-1:0]     message_kind,
  output logic [INDEX_W-1:0]    message_index,
  output logic [TAG_W-1:0]      message_tag,
  output logic [BUS_W-1:0]      message_data,

  input  logic                  request_valid,
  input  logic [BRICK_ID_W-1:0] request_brick,
  output logic                  request_sent,
  input  logic                  pixel_valid,
  input  logic [PIX_DATA_W-1:0] pixel_data,
  output logic                  pixel_sent
);

  // ---------------------------------------------------------------------------
  // Northbound bus registers
  // ---------------------------------------------------------------------------

  logic                 bus_valid;
  logic [KIND_W-1:0]    bus_kind;
  logic [MASK_W-1:0]    bus_mask;
  logic [INDEX_W-1:0]   bus_index;
  logic [TAG_W-1:0]     bus_tag;
  logic [BUS_W-1:0]     bus_data;
  logic                 bus_stop;
  logic                 bus_reset;

  always_ff @(posedge clk) begin
    bus_valid <= bus_in_valid;
    bus_kind  <= bus_in_kind;
    bus_mask  <= bus_in_mask;
    bus_index <= bus_in_index;
    bus_tag   <= bus_in_tag;
    bus_data  <= bus_in_data;
    bus_stop  <= bus_in_stop;
    bus_reset <= bus_in_reset;
  end

  assign bus_out_valid = bus_valid;
  assign bus_out_kind  = bus_kind;
  assign bus_out_mask  = {1'b0, bus_mask[MASK_W-1:1]};
  assign bus_out_index = bus_index;
  assign bus_out_tag   = bus_tag;
  assign bus_out_data  = bus_data;
  assign bus_out_stop  = bus_stop;
  assign bus_out_reset = bus_reset;

  // ---------------------------------------------------------------------------
  // Messages for this tile
  // ---------------------------------------------------------------------------

  assign rst           = bus_reset;
  assign message_valid = bus_valid & bus_mask[0];
  assign message_kind  = bus_kind;
  assign message_index = bus_index;
  assign message_tag   = bus_tag;
  assign message_data  = bus_data;

  // ---------------------------------------------------------------------------
  // Return lanes
  // ---------------------------------------------------------------------------

  // Forwarded items have priority. Pixels enter only while the registered
  // stop bit is low, requests always enter an empty slot.
  logic pixel_taken;

  assign pixel_taken = pixel_valid & ~ret_in_pix_valid & ~bus_stop;

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      ret_out_req_valid <= 1'b0;
      ret_out_pix_valid <= 1'b0;
    end else begin
      ret_out_req_valid <= ret_in_req_valid | request_valid;
      ret_out_pix_valid <= ret_in_pix_valid | pixel_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_in_req_valid) begin
      ret_out_req_brick <= ret_in_req_brick;
      ret_out_req_row   <= ret_in_req_row + ROW_W'(1);
    end else begin
      ret_out_req_brick <= request_brick;
      ret_out_req_row   <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_in_pix_valid) begin
      ret_out_pix_data <= ret_in_pix_data;
      ret_out_pix_row  <= ret_in_pix_row + ROW_W'(1);
    end else begin
      ret_out_pix_data <= pixel_data;
      ret_out_pix_row  <= '0;
    end
  end

  // Own items are the only ones that leave with row 0, so the output
  // registers tell which one went out and the return inputs reach no other
  // register.
  assign request_sent = ret_out_req_valid & (ret_out_req_row == '0);
  assign pixel_sent   = ret_out_pix_valid & (ret_out_pix_row == '0);

endmodule
