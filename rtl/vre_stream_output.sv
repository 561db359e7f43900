// -----------------------------------------------------------------------------
// vre_stream_output.sv  Pixel FIFOs, stop bits and AXI4-Stream master
// -----------------------------------------------------------------------------

module vre_stream_output
  import vre_pkg::COLUMNS, vre_pkg::PIX_DATA_W;
#(
  parameter int TILE_ROWS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          frame_begin,
  input  logic [9:0]                    image_width,
  input  logic [9:0]                    image_height,

  input  logic [COLUMNS-1:0]            pixel_valid,
  input  logic [COLUMNS*PIX_DATA_W-1:0] pixel_data,
  output logic [COLUMNS-1:0]            stop,

  output logic [63:0]                   m_axis_tdata,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,
  output logic                          m_axis_tlast,

  output logic                          last_accepted,
  output logic                          frame_pixels_done
);

  localparam int FIFO_DEPTH = 16;
  localparam int FREE_W     = $clog2(FIFO_DEPTH+1);

  // Stop reaches the register of row r 2 + r cycles after it is computed
  // (streamer flop, then one bus register per row). A pixel that the tile
  // inserts until then needs 2 + r cycles more to be pushed (one return
  // register per row, then the collector). Counting the push in the cycle
  // that raises stop, up to 2*TILE_ROWS + 2 pixels can still arrive, and stop
  // rises with 2*TILE_ROWS + 3 entries free, so one entry is spare.
  localparam int STOP_FREE  = 2 * TILE_ROWS + 4;

  // ---------------------------------------------------------------------------
  // Column FIFOs
  // ---------------------------------------------------------------------------

  logic [COLUMNS-1:0]    fifo_pop;
  logic [COLUMNS-1:0]    fifo_not_empty;
  logic [PIX_DATA_W-1:0] fifo_head [COLUMNS];
  logic [FREE_W-1:0]     fifo_free [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_fifo
    vre_pixel_fifo #(
      .WIDTH (PIX_DATA_W),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk          (clk),
      .rst          (rst),
      .push         (pixel_valid[column]),
      .push_data    (pixel_data[column*PIX_DATA_W +: PIX_DATA_W]),
      .pop          (fifo_pop[column]),
      .not_empty    (fifo_not_empty[column]),
      .head_data    (fifo_head[column]),
      .free_entries (fifo_free[column])
    );

    assign stop[column] = (fifo_free[column] < FREE_W'(STOP_FREE));
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------

  logic [1:0] next_column;
  logic       pick_valid;
  logic [1:0] pick_column;
  logic       pop;
  logic       skid_valid;
  logic [1:0] held;

  always_comb begin
    pick_valid  = 1'b0;
    pick_column = next_column;
    for (int offset = COLUMNS - 1; offset >= 0; offset--) begin
      if (fifo_not_empty[(32'(next_column) + offset) % COLUMNS]) begin
        pick_valid  = 1'b1;
        pick_column = 2'((32'(next_column) + offset) % COLUMNS);
      end
    end
  end

  // A pixel leaves its FIFO while the pick, skid and stream registers hold
  // fewer than three pixels between them. The count is a register beside
  // the FIFOs, so the pop never waits for tready or the far output flops.
  assign pop = pick_valid && (held != 2'd3);

  always_comb begin
    fifo_pop = '0;
    if (pop) begin
      fifo_pop[pick_column] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_column <= '0;
    end else if (pop) begin
      next_column <= (pick_column == 2'(COLUMNS - 1)) ? 2'd0 : pick_column + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame pixel count
  // ---------------------------------------------------------------------------

  // Pixels are numbered from 1, so that the frame size compares without a
  // decrement. The number is split in two halves, and the carry between
  // them is prepared a pop ahead.
  logic [19:0] pixel_total;
  logic [9:0]  width;
  logic [9:0]  height;
  logic [9:0]  number_low;
  logic [9:0]  number_high;
  logic        low_wraps;

  // The frame size is copied here before the multiply, since the shadow
  // registers stand far from the stream output. The product is formed from
  // octal digits of the height, summed in two steps, and settles four
  // cycles after the copy, long before the first pixel of a frame.
  logic [12:0] partial [4];
  logic [15:0] sum_low;
  logic [13:0] sum_high;

  always_ff @(posedge clk) begin
    width   <= image_width;
    height  <= image_height;
    for (int k = 0; k < 3; k++)
      partial[k] <= width * height[3*k +: 3];
    partial[3] <= height[9] ? 13'(width) : 13'd0;
    sum_low     <= 16'(partial[0]) + {partial[1], 3'd0};
    sum_high    <= 14'(partial[2]) + {partial[3][10:0], 3'd0};
    pixel_total <= 20'(sum_low) + {sum_high, 6'd0};
  end

  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      number_low  <= 10'd1;
      number_high <= '0;
      low_wraps   <= 1'b0;
    end else if (pop) begin
      number_low <= number_low + 10'd1;
      if (low_wraps)
        number_high <= number_high + 10'd1;
      low_wraps <= number_low == 10'd1022;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick, skid and stream registers
  // ---------------------------------------------------------------------------

  logic [PIX_DATA_W-1:0] picked;
  logic [63:0]           picked_beat;
  logic                  picked_last;
  logic                  pick_held;
  logic [63:0]           pick_beat;
  logic                  pick_last;
  logic                  pick_move;
  logic [63:0]           skid_beat;
  logic                  skid_last;
  logic                  stream_load;
  logic                  accepted;

  always_comb begin
    picked = fifo_head[0];
    for (int column = 1; column < COLUMNS; column++) begin
      if (pick_column == 2'(column)) begin
        picked = fifo_head[column];
      end
    end
  end

  assign picked_beat = {6'd0, picked[51:42], 6'd0, picked[41:32], picked[31:0]};
  assign picked_last = ({number_high, number_low} == pixel_total);
  assign pick_move   = pick_held && !skid_valid;
  assign stream_load = !m_axis_tvalid || m_axis_tready;
  assign accepted    = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_held <= 1'b0;
      held      <= '0;
    end else begin
      if (pop)
        pick_held <= 1'b1;
      else if (pick_move)
        pick_held <= 1'b0;
      held <= held + 2'(pop) - 2'(accepted);
    end
    if (pop) begin
      pick_beat <= picked_beat;
      pick_last <= picked_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_move) begin
      skid_beat <= pick_beat;
      skid_last <= pick_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid    <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      skid_valid <= !stream_load && (skid_valid || pick_move);
      if (stream_load) begin
        m_axis_tvalid <= skid_valid || pick_move;
      end
      if (stream_load && (skid_valid || pick_move)) begin
        m_axis_tlast <= skid_valid ? skid_last : pick_last;
      end
    end
  end

  // The data keeps no reset, because tvalid is held low through reset
  always_ff @(posedge clk) begin
    if (stream_load && (skid_valid || pick_move)) begin
      m_axis_tdata <= skid_valid ? skid_beat : pick_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame end
  // ---------------------------------------------------------------------------

  assign last_accepted = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      frame_pixels_done <= 1'b0;
    end else if (last_accepted) begin
      frame_pixels_done <= 1'b1;
    end
  end

endmodule
