// -----------------------------------------------------------------------------
// vre_tb_issue_slots.sv  Testbench with the issue-slot check of every tile
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vre_tb_issue_slots #(
  parameter int ROWS = 3
);

  import vre_pkg::COLUMNS;
  import vre_tb_pkg::fail;

  vre_tb #(
    .TILE_ROWS (ROWS)
  ) bench ();

  // The sign-off command refuses a testbench that overrides the design's
  // parameters, so the size is set from here. Verilator takes no defparam
  // this deep, and its build script sizes a copy of the testbench instead.
`ifndef VERILATOR
  defparam bench.dut.TILE_ROWS = ROWS;
`endif

  // ---------------------------------------------------------------------------
  // Counting window
  // ---------------------------------------------------------------------------

  // Slots are counted over the cycles of frame 0 of the workload run that
  // FRAME_CYCLES counts, which u_frame_control.counting marks.
  bit workload_run;
  bit counting;

  initial workload_run = $test$plusargs("test=workload");

  assign counting = workload_run && bench.frames_checked == 0 && bench.dut.u_frame_control.counting;

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  longint samples         [COLUMNS][ROWS];
  longint leaps           [COLUMNS][ROWS];
  longint leap_steps      [COLUMNS][ROWS];
  longint bubbles         [COLUMNS][ROWS];
  longint idle            [COLUMNS][ROWS];
  longint resident_slots  [COLUMNS][ROWS];
  longint resident_issued [COLUMNS][ROWS];
  longint judged          [COLUMNS][ROWS];
  longint judged_resident [COLUMNS][ROWS];

  // Signals read in each tile (vre_tile, u_rays is vre_tile_rays):
  //   rst                   core reset from the bus stage
  //   frame_clear           FRAME message on the column bus
  //   ray_active[8]         active flag of each ray
  //   ray_brick[8]          brick of each ray's position (p >> 14 on each axis)
  //   slot_valid[5]         brick slot reserved
  //   slot_arrived[5]       its delivery has landed
  //   slot_empty[5]         it holds an EMPTY brick
  //   slot_brick[5]         the brick it is reserved for
  //   sample_valid          sample sent to the sampler
  //   sample_ray            ray of that sample
  //   u_rays.update_valid   ray record advanced, by a sample or a leap
  //   u_rays.update_ray     ray of that advance
  //   u_rays.advance_length steps of the advance at the issue compare
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      vre_tb_issue_check #(
        .ROW    (row),
        .COLUMN (column)
      ) u_check (
        .clk             (bench.clk),
        .rst             (bench.dut.g_column[column].g_row[row].u_tile.rst),
        .frame_clear     (bench.dut.g_column[column].g_row[row].u_tile.frame_clear),
        .ray_active      (bench.dut.g_column[column].g_row[row].u_tile.ray_active),
        .ray_brick       (bench.dut.g_column[column].g_row[row].u_tile.ray_brick),
        .slot_valid      (bench.dut.g_column[column].g_row[row].u_tile.slot_valid),
        .slot_arrived    (bench.dut.g_column[column].g_row[row].u_tile.slot_arrived),
        .slot_empty      (bench.dut.g_column[column].g_row[row].u_tile.slot_empty),
        .slot_brick      (bench.dut.g_column[column].g_row[row].u_tile.slot_brick),
        .sample_valid    (bench.dut.g_column[column].g_row[row].u_tile.sample_valid),
        .sample_ray      (bench.dut.g_column[column].g_row[row].u_tile.sample_ray),
        .advance_valid   (bench.dut.g_column[column].g_row[row].u_tile.u_rays.update_valid),
        .advance_ray     (bench.dut.g_column[column].g_row[row].u_tile.u_rays.update_ray),
        .advance_length  (bench.dut.g_column[column].g_row[row].u_tile.u_rays.advance_length),
        .counting        (counting),
        .samples         (samples[column][row]),
        .leaps           (leaps[column][row]),
        .leap_steps      (leap_steps[column][row]),
        .bubbles         (bubbles[column][row]),
        .idle            (idle[column][row]),
        .resident_slots  (resident_slots[column][row]),
        .resident_issued (resident_issued[column][row]),
        .judged          (judged[column][row]),
        .judged_resident (judged_resident[column][row])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor waits
  // ---------------------------------------------------------------------------

  // Only frame 0 of the workload run is judged. Ray setup may limit a frame
  // whose packets end within a few cycles, such as the workload run's second
  // frame, in which every ray misses. State 2 of u_frame_control is FRAME_RUN.
  // The queue's depth is left to the scheduler, so only the head entry's
  // state and the number of complete entries are passed on.
  vre_tb_descriptor_check #(
    .ROWS (ROWS)
  ) u_descriptor_check (
    .clk              (bench.clk),
    .rst              (bench.dut.u_ray_scheduler.rst),
    .frame_go         (bench.dut.u_ray_scheduler.frame_go),
    .frame_running    (bench.dut.u_frame_control.state == 2'd2),
    .image_width      (bench.dut.u_ray_scheduler.image_width),
    .image_height     (bench.dut.u_ray_scheduler.image_height),
    .head_ready       (bench.dut.u_ray_scheduler.queue_valid[bench.dut.u_ray_scheduler.head_entry]),
    .complete_entries ($countones(bench.dut.u_ray_scheduler.queue_valid)),
    .desc_valid       (bench.dut.u_ray_scheduler.desc_valid),
    .desc_taken       (bench.dut.u_ray_scheduler.desc_taken),
    .desc_row         (bench.dut.u_ray_scheduler.desc_row),
    .pixel_valid      (bench.dut.u_ray_scheduler.pixel_valid),
    .pixel_row        (bench.dut.u_ray_scheduler.pixel_row),
    .judging          (workload_run && bench.frames_checked == 0),
    .verdict_due      (workload_run)
  );

  // ---------------------------------------------------------------------------
  // Split of frame 0
  // ---------------------------------------------------------------------------

  function automatic longint total(input longint count [COLUMNS][ROWS]);
    longint sum;
    sum = 0;
    for (int column = 0; column < COLUMNS; column++)
      for (int row = 0; row < ROWS; row++)
        sum += count[column][row];
    return sum;
  endfunction

  function automatic real percent(input longint part, input longint whole);
    return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  task automatic print_split();
    longint slots;
    longint composited;
    longint squashed;
    slots      = total(samples) + total(leaps) + total(bubbles) + total(idle);
    composited = longint'(bench.frame_setup[0][5]);
    squashed   = total(samples) - composited;
    $display("issue slots of frame 0: %0d over %0d tiles (%0d cycles a tile), FRAME_CYCLES %0d",
             slots, COLUMNS * ROWS, slots / (COLUMNS * ROWS), bench.last_frame_cycles);
    $display("  sample (including %0d squashed)        %6.2f%%  %0d", squashed,
             percent(total(samples), slots), total(samples));
    $display("  leap (%0d leaps over %0d steps)      %6.2f%%  %0d", total(leaps), total(leap_steps),
             percent(total(leaps), slots), total(leaps));
    $display("  bubble, the ray's brick not resident   %6.2f%%  %0d", percent(total(bubbles), slots),
             total(bubbles));
    $display("  no active ray in the slot              %6.2f%%  %0d", percent(total(idle), slots), total(idle));
    $display("resident slots issued %0d of %0d, %0.2f%%", total(resident_issued), total(resident_slots),
             percent(total(resident_issued), total(resident_slots)));

    // Fewer samples than the model composites means a tile went unwatched
    if (squashed < 0)
      fail("issue", $sformatf("%0d samples issued in frame 0, fewer than the %0d composited", total(samples),
                              composited));
    if (total(resident_slots) == 0 || total(resident_issued) != total(resident_slots))
      fail("issue", "not every slot with a resident brick issued");
  endtask

  initial begin
    if (workload_run) begin
      wait (bench.frames_checked == 1);
      print_split();
    end
  end

  final
    $display("issue check: %0d slots judged, %0d of them with an active ray and a resident brick",
             total(judged), total(judged_resident));

endmodule
