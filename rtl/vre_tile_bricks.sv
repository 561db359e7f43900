// -----------------------------------------------------------------------------
// vre_tile_bricks.sv  Three brick slots in eight parity banks
// -----------------------------------------------------------------------------

module vre_tile_bricks
  import vre_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  input  logic                                    message_valid,
  input  logic [KIND_W-1:0]                       message_kind,
  input  logic [INDEX_W-1:0]                      message_index,
  input  logic [BRICK_ID_W-1:0]                   message_brick,
  input  logic [BUS_W-1:0]                        message_data,

  input  logic                                    reserve_valid,
  input  logic [BRICK_SLOTS-1:0]                  reserve_slot,
  input  logic [BRICK_ID_W-1:0]                   reserve_brick,

  output logic [BRICK_SLOTS-1:0]                  slot_valid,
  output logic [BRICK_SLOTS-1:0]                  slot_arrived,
  output logic [BRICK_SLOTS-1:0]                  slot_empty,
  output logic [BRICK_SLOTS-1:0][BRICK_ID_W-1:0]  slot_brick,

  input  logic [BRICK_SLOTS-1:0]                  read_slot,
  input  logic [2:0][2:0]                         read_even_select,
  input  logic [2:0][1:0]                         read_odd_select,
  output logic [7:0][7:0]                         bank_voxel
);

  // ---------------------------------------------------------------------------
  // Bank layout
  // ---------------------------------------------------------------------------

  // Bank p holds the voxels whose local coordinates have parities
  // (z, y, x) = p, three of them along an even axis and two along an odd one.
  function automatic int bank_span(int bank, int axis);
    return ((bank >> axis) & 1) != 0 ? 2 : 3;
  endfunction

  function automatic int bank_offset(int bank);
    int offset;
    offset = 0;
    for (int p = 0; p < bank; p++) begin
      offset = offset + bank_span(p, 0) * bank_span(p, 1) * bank_span(p, 2);
    end
    return offset;
  endfunction

  // ---------------------------------------------------------------------------
  // Deliveries
  // ---------------------------------------------------------------------------

  logic                   frame_clear;
  logic                   brick_message;
  logic                   empty_message;
  logic [BRICK_SLOTS-1:0] match;
  logic [BRICK_SLOTS-1:0] target;
  logic [BRICK_SLOTS-1:0] write_slot;
  logic [BRICK_SLOTS-1:0] land_brick;
  logic [BRICK_SLOTS-1:0] land_empty;

  assign frame_clear   = message_valid & (message_kind == KIND_FRAME);
  assign brick_message = message_valid & (message_kind == KIND_BRICK);
  assign empty_message = message_valid & (message_kind == KIND_EMPTY);

  // A delivery lands only in a slot that waits for exactly that brick, and
  // one that no slot waits for is dropped.
  always_comb begin
    for (int s = 0; s < BRICK_SLOTS; s++) begin
      match[s] = slot_valid[s] & ~slot_arrived[s] & (slot_brick[s] == message_brick);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      target <= '0;
    end else if (brick_message & (message_index == '0)) begin
      target <= match;
    end
  end

  assign write_slot = (message_index == '0) ? match : target;
  assign land_brick = {BRICK_SLOTS{brick_message & (message_index == INDEX_W'(BRICK_BEATS - 1))}} & target;
  assign land_empty = {BRICK_SLOTS{empty_message}} & match;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      slot_valid   <= '0;
      slot_arrived <= '0;
      slot_empty   <= '0;
      slot_brick   <= '0;
    end else begin
      for (int s = 0; s < BRICK_SLOTS; s++) begin
        if (reserve_valid & reserve_slot[s]) begin
          slot_valid[s]   <= 1'b1;
          slot_arrived[s] <= 1'b0;
          slot_empty[s]   <= 1'b0;
          slot_brick[s]   <= reserve_brick;
        end
        if (land_brick[s]) begin
          slot_arrived[s] <= 1'b1;
          slot_empty[s]   <= 1'b0;
        end
        if (land_empty[s]) begin
          slot_arrived[s] <= 1'b1;
          slot_empty[s]   <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Brick images
  // ---------------------------------------------------------------------------

  logic [BRICK_SLOTS-1:0][BRICK_IMAGE_W-1:0] image;
  logic [BRICK_SLOTS-1:0][BRICK_BEATS-1:0]   beat_write;

  always_comb begin
    for (int s = 0; s < BRICK_SLOTS; s++) begin
      for (int b = 0; b < BRICK_BEATS; b++) begin
        beat_write[s][b] = brick_message & write_slot[s] & (message_index == INDEX_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BRICK_SLOTS; s++) begin
      for (int k = 0; k < BRICK_IMAGE_W; k++) begin
        if (beat_write[s][k / BUS_W]) begin
          image[s][k] <= message_data[k % BUS_W];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------

  logic [2:0][1:0][2:0] axis_select;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      axis_select[a][0] = read_even_select[a];
      axis_select[a][1] = {1'b0, read_odd_select[a]};
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      bank_voxel[p] = '0;
      for (int s = 0; s < BRICK_SLOTS; s++) begin
        for (int hz = 0; hz < bank_span(p, 2); hz++) begin
          for (int hy = 0; hy < bank_span(p, 1); hy++) begin
            for (int hx = 0; hx < bank_span(p, 0); hx++) begin
              if (read_slot[s]
                  & axis_select[2][(p >> 2) & 1][hz]
                  & axis_select[1][(p >> 1) & 1][hy]
                  & axis_select[0][p & 1][hx]) begin
                bank_voxel[p] = bank_voxel[p]
                  | image[s][8 * (bank_offset(p) + (hz * bank_span(p, 1) + hy) * bank_span(p, 0) + hx) +: 8];
              end
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks wait until a reset has reached this module, since runs from
  // a random start judge nothing before that. Only the checks read the
  // mark, so synthesis removes it.
  localparam logic [15:0] RESET_MARK = 16'h5a3c;

  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst)
      reset_mark <= RESET_MARK;
  end

  // A delivery lands only in a slot that waits for exactly that brick, and
  // a slot is never reserved again while it still waits
  always_ff @(posedge clk) begin
    if (!rst && !frame_clear && reset_mark == RESET_MARK) begin
      for (int s = 0; s < BRICK_SLOTS; s++) begin
        assert (!(|beat_write[s] || land_empty[s])
                || (slot_valid[s] && !slot_arrived[s] && slot_brick[s] == message_brick))
          else $error("vre_tile_bricks: brick %h delivered into slot %0d, which holds brick %h",
                      message_brick, s, slot_brick[s]);
        assert (!(reserve_valid && reserve_slot[s]) || !(slot_valid[s] && !slot_arrived[s]))
          else $error("vre_tile_bricks: slot %0d reserved while it waits for brick %h", s, slot_brick[s]);
      end
    end
  end

endmodule
