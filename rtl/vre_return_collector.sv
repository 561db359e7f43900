// -----------------------------------------------------------------------------
// vre_return_collector.sv  Return chain register of one column
// -----------------------------------------------------------------------------

module vre_return_collector
  import vre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  ret_req_valid,
  input  logic [BRICK_ID_W-1:0] ret_req_brick,
  input  logic [ROW_W-1:0]      ret_req_row,
  input  logic                  ret_pix_valid,
  input  logic [PIX_DATA_W-1:0] ret_pix_data,
  input  logic [ROW_W-1:0]      ret_pix_row,

  output logic                  req_valid,
  output logic [BRICK_ID_W-1:0] req_brick,
  output logic [ROW_W-1:0]      req_row,
  output logic                  pix_valid,
  output logic [PIX_DATA_W-1:0] pix_data,
  output logic [ROW_W-1:0]      pix_row
);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      req_valid <= ret_req_valid;
      pix_valid <= ret_pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_brick <= ret_req_brick;
    req_row   <= ret_req_row;
    pix_data  <= ret_pix_data;
    pix_row   <= ret_pix_row;
  end

endmodule
