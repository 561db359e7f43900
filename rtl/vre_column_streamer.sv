// -----------------------------------------------------------------------------
// vre_column_streamer.sv  Message sender onto one column bus
// -----------------------------------------------------------------------------

module vre_column_streamer
  import vre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     stop_in,

  input  logic                     frame_valid,
  input  logic [3*BUS_W-1:0]       frame_image,
  output logic                     frame_taken,

  input  logic                     desc_valid,
  input  logic [ROW_W-1:0]         desc_row,
  input  logic [TAG_W-1:0]         desc_tag,
  input  logic [3*BUS_W-1:0]       desc_image,
  output logic                     desc_taken,

  output logic                     brick_ready,
  input  logic                     brick_valid,
  input  logic [MASK_W-1:0]        brick_mask,
  input  logic [BRICK_ID_W-1:0]    brick_id,
  input  logic                     brick_empty,
  input  logic [BRICK_IMAGE_W-1:0] brick_image,

  output logic                     idle,

  output logic                     bus_valid,
  output logic [KIND_W-1:0]        bus_kind,
  output logic [MASK_W-1:0]        bus_mask,
  output logic [INDEX_W-1:0]       bus_index,
  output logic [TAG_W-1:0]         bus_tag,
  output logic [BUS_W-1:0]         bus_data,
  output logic                     bus_stop,
  output logic                     bus_reset
);

  // Beats 1 to 3 of a brick, the longest message
  localparam int BUFFER_W = BRICK_IMAGE_W - BUS_W;

  logic [1:0]          beats_left;
  logic [BUFFER_W-1:0] buffer;
  logic                accept;

  // ---------------------------------------------------------------------------
  // Source choice
  // ---------------------------------------------------------------------------

  // A descriptor goes ahead of bricks, and the frame message ahead of both.
  // The brick ready never looks at the brick valid.
  assign idle        = (beats_left == 2'd0);
  assign frame_taken = idle && frame_valid;
  assign desc_taken  = idle && desc_valid && !frame_valid;
  assign brick_ready = idle && !desc_valid && !frame_valid;
  assign accept      = frame_taken || desc_taken || brick_valid;

  // ---------------------------------------------------------------------------
  // Message image
  // ---------------------------------------------------------------------------

  logic [BUS_W-1:0]    first_beat;
  logic [BUFFER_W-1:0] later_beats;
  logic [KIND_W-1:0]   kind;
  logic [MASK_W-1:0]   mask;
  logic [TAG_W-1:0]    tag;
  logic [1:0]          length_less_one;

  always_comb begin
    if (frame_valid) begin
      first_beat      = frame_image[BUS_W-1:0];
      later_beats     = BUFFER_W'(frame_image[3*BUS_W-1:BUS_W]);
      kind            = KIND_FRAME;
      mask            = '1;
      tag             = '0;
      length_less_one = 2'(FRAME_BEATS - 1);
    end else if (desc_valid) begin
      first_beat      = desc_image[BUS_W-1:0];
      later_beats     = BUFFER_W'(desc_image[3*BUS_W-1:BUS_W]);
      kind            = KIND_DESC;
      mask            = MASK_W'(1) << desc_row;
      tag             = desc_tag;
      length_less_one = 2'(DESC_BEATS - 1);
    end else if (brick_empty) begin
      first_beat      = '0;
      later_beats     = '0;
      kind            = KIND_EMPTY;
      mask            = brick_mask;
      tag             = TAG_W'(brick_id);
      length_less_one = 2'(EMPTY_BEATS - 1);
    end else begin
      first_beat      = brick_image[BUS_W-1:0];
      later_beats     = brick_image[BRICK_IMAGE_W-1:BUS_W];
      kind            = KIND_BRICK;
      mask            = brick_mask;
      tag             = TAG_W'(brick_id);
      length_less_one = 2'(BRICK_BEATS - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat sequencing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
      bus_valid  <= 1'b0;
    end else if (accept) begin
      beats_left <= length_less_one;
      bus_valid  <= 1'b1;
    end else begin
      beats_left <= idle ? 2'd0 : beats_left - 2'd1;
      bus_valid  <= !idle;
    end
  end

  // The message registers load in every idle cycle, whether or not a
  // message is accepted, so that their wide enable waits on no other
  // column's ready. Only the valid bit and the beat count follow the accept.
  // The buffer shifts every cycle, so it runs empty on its own after a message.
  always_ff @(posedge clk) begin
    if (idle) begin
      bus_data <= first_beat;
      buffer   <= later_beats;
    end else begin
      bus_data <= buffer[BUS_W-1:0];
      buffer   <= BUFFER_W'(buffer >> BUS_W);
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      bus_kind  <= kind;
      bus_mask  <= mask;
      bus_tag   <= tag;
      bus_index <= '0;
    end else begin
      bus_index <= bus_index + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Level bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    bus_stop  <= stop_in;
    bus_reset <= rst;
  end

endmodule
