// -----------------------------------------------------------------------------
// vre_tb_descriptor_check.sv  Free tiles waiting on ray setup
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vre_tb_descriptor_check
  import vre_pkg::COLUMNS, vre_pkg::ROW_W;
#(
  parameter int ROWS = 3
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     frame_go,
  input  logic                     frame_running,
  input  logic [9:0]               image_width,
  input  logic [9:0]               image_height,

  input  bit                       head_ready,
  input  int                       complete_entries,
  input  logic [COLUMNS-1:0]       desc_valid,
  input  logic [COLUMNS-1:0]       desc_taken,
  input  logic [ROW_W-1:0]         desc_row,
  input  logic [COLUMNS-1:0]       pixel_valid,
  input  logic [COLUMNS*ROW_W-1:0] pixel_row,

  input  bit                       judging,
  input  bit                       verdict_due
);

  // A tile is free when it holds no packet, or one packet of which at least
  // four pixels have reached the top, and it waits until a descriptor for it
  // is taken onto its column bus. A violation is a cycle in which a free tile
  // has waited more than DISPATCH_CYCLES while the descriptor at the head of
  // the queue is incomplete and the frame has packets left to send, after
  // the first fill (one descriptor for every tile and FILL_AHEAD more).
  //
  // Two cycles pass between a tile coming free and a complete descriptor
  // being taken for it (tile choice, then the column's valid register). The
  // bus stages add the same latency whatever the queue holds, and a brick or
  // FRAME message on the column holds up only a descriptor that is complete.
  localparam int DISPATCH_CYCLES = 2;

  // The first fill counts four descriptors ahead whatever depth the
  // scheduler's queue has, so a deeper queue cannot lengthen the stretch
  // that goes unjudged.
  localparam int FILL_AHEAD      = 4;
  localparam int TILES           = COLUMNS * ROWS;
  localparam int REPORTED        = 5;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Packets and pixels are counted as the scheduler counts them, from its ports
  int packets     [COLUMNS][ROWS];
  int pixels_back [COLUMNS][ROWS];
  int wait_cycles [COLUMNS][ROWS];
  bit wait_failed [COLUMNS][ROWS];

  bit in_frame    = 0;
  bit filled      = 0;
  int sent        = 0;
  int packet_sum  = 0;
  int frame_cycle = 0;

  longint fill_waits      = 0;
  longint tail_waits      = 0;
  longint setup_waits     = 0;
  longint judged_free     = 0;
  longint violations      = 0;
  longint idle_violations = 0;
  int     violating_waits = 0;
  int     longest_wait    = 0;
  int     frames          = 0;
  bit     judged_frame    = 0;

  initial begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int row = 0; row < ROWS; row++) begin
        packets[column][row]     = 0;
        pixels_back[column][row] = 0;
        wait_cycles[column][row] = 0;
        wait_failed[column][row] = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------

  // Read at the falling edge, where every register has settled
  always @(negedge clk) begin
    bit first_fill;
    bit unfinished;
    bit taken;
    bit free;
    int taken_column;
    int arrival_row;

    filled       = filled || sent + complete_entries >= TILES + FILL_AHEAD;
    first_fill   = !filled;
    unfinished   = sent < packet_sum;
    taken        = |(desc_valid & desc_taken);
    taken_column = 0;
    for (int column = 0; column < COLUMNS; column++)
      if (desc_valid[column] && desc_taken[column])
        taken_column = column;

    for (int column = 0; column < COLUMNS; column++) begin
      for (int row = 0; row < ROWS; row++) begin
        free = packets[column][row] == 0 || (packets[column][row] == 1 && pixels_back[column][row] >= 4);
        if (!in_frame || !free || (taken && taken_column == column && int'(desc_row) == row)) begin
          wait_cycles[column][row] = 0;
          wait_failed[column][row] = 0;
          continue;
        end
        wait_cycles[column][row]++;

        if (judging && unfinished && !first_fill) begin
          judged_free++;
          if (wait_cycles[column][row] > longest_wait)
            longest_wait = wait_cycles[column][row];
        end

        if (head_ready)
          continue;

        if (!unfinished)
          tail_waits++;
        else if (first_fill)
          fill_waits++;
        else
          setup_waits++;

        if (judging && unfinished && !first_fill && wait_cycles[column][row] > DISPATCH_CYCLES) begin
          violations++;
          if (packets[column][row] == 0)
            idle_violations++;

          // One line for each wait that turns into a violation
          if (!wait_failed[column][row]) begin
            wait_failed[column][row] = 1;
            violating_waits++;
            if (violating_waits <= REPORTED)
              $display("[%0.3f ns] descriptor wait: tile (row %0d, column %0d) free for %0d cycles with the queue empty, cycle %0d of the frame, %0d of %0d packets sent",
                       $realtime, row, column, wait_cycles[column][row], frame_cycle, sent, packet_sum);
          end
        end
      end
    end

    // Frame window
    if (rst) begin
      in_frame = 0;
    end else if (frame_go) begin
      in_frame    = 1;
      frame_cycle = 0;
      packet_sum  = int'(image_width >> 2) * int'(image_height >> 1);
      frames++;
    end else if (in_frame && !frame_running) begin
      in_frame = 0;
      if (judging)
        judged_frame = 1;
    end else begin
      frame_cycle++;
    end

    // Counts for the next cycle
    if (rst || frame_go) begin
      sent   = 0;
      filled = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int row = 0; row < ROWS; row++) begin
          packets[column][row]     = 0;
          pixels_back[column][row] = 0;
        end
      end
    end else begin
      if (taken) begin
        sent++;
        packets[taken_column][desc_row]++;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (pixel_valid[column]) begin
          arrival_row = int'(pixel_row[column*ROW_W +: ROW_W]);
          if (pixels_back[column][arrival_row] == 7)
            packets[column][arrival_row]--;
          pixels_back[column][arrival_row] = (pixels_back[column][arrival_row] + 1) % 8;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  final begin
    $display("descriptor wait: %0d tile cycles free with the queue empty in %0d frames, %0d in first fills, %0d after the last packet, %0d behind ray setup",
             fill_waits + tail_waits + setup_waits, frames, fill_waits, tail_waits, setup_waits);
    if (verdict_due) begin
      $display("descriptor wait of frame 0: %0d free tile cycles judged, longest wait %0d cycles, %0d violating tile cycles in %0d waits (%0d with the tile idle)",
               judged_free, longest_wait, violations, violating_waits, idle_violations);
      if (!judged_frame)
        $display("descriptor wait verdict FAIL, frame 0 did not finish");
      else if (judged_free == 0)
        $display("descriptor wait verdict FAIL, no free tile was judged");
      else if (violations != 0)
        $display("descriptor wait verdict FAIL, %0d violating tile cycles", violations);
      else
        $display("descriptor wait verdict PASS");
    end
  end

endmodule
