// -----------------------------------------------------------------------------
// vre_tb_issue_check.sv  Issue-slot check of one tile
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vre_tb_issue_check
  import vre_pkg::*;
  import vre_tb_pkg::fail;
#(
  parameter int ROW    = 0,
  parameter int COLUMN = 0
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   frame_clear,

  input  logic [RAYS-1:0]                        ray_active,
  input  logic [RAYS-1:0][BRICK_ID_W-1:0]        ray_brick,

  input  logic [BRICK_SLOTS-1:0]                 slot_valid,
  input  logic [BRICK_SLOTS-1:0]                 slot_arrived,
  input  logic [BRICK_SLOTS-1:0]                 slot_empty,
  input  logic [BRICK_SLOTS-1:0][BRICK_ID_W-1:0] slot_brick,

  input  logic                                   sample_valid,
  input  logic [2:0]                             sample_ray,
  input  logic                                   advance_valid,
  input  logic [2:0]                             advance_ray,
  input  logic [4:0]                             advance_length,

  input  bit                                     counting,
  output longint                                 samples,
  output longint                                 leaps,
  output longint                                 leap_steps,
  output longint                                 bubbles,
  output longint                                 idle,
  output longint                                 resident_slots,
  output longint                                 resident_issued,
  output longint                                 judged,
  output longint                                 judged_resident
);

  string name;

  initial name = $sformatf("tile (row %0d, column %0d)", ROW, COLUMN);

  function automatic logic [11:0] region_of(input logic [BRICK_ID_W-1:0] brick);
    return {brick[17:14], brick[11:8], brick[5:2]};
  endfunction

  // Some simulators go on after $error, so the run ends at the first fault
  function automatic void violation(input string message);
    fail("issue", $sformatf("%s %s", name, message));
    $error("%s: %s", name, message);
    $finish;
  endfunction

  initial begin
    samples         = 0;
    leaps           = 0;
    leap_steps      = 0;
    bubbles         = 0;
    idle            = 0;
    resident_slots  = 0;
    resident_issued = 0;
    judged          = 0;
    judged_resident = 0;
  end

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------

  // The counter selects a ray in cycle n, the tile compares its brick with
  // the slots in cycle n + 1, and a sample reaches the sampler in cycle
  // n + 2, so every slot is judged over three cycles. Signals are read at
  // the falling edge, where every register of the tile has settled.
  bit                    reset_seen   = 0;
  bit                    reset_before = 0;
  logic [2:0]            owner        = '0;

  bit                    select_valid = 0;
  logic [2:0]            select_ray;
  bit                    select_active;
  logic [BRICK_ID_W-1:0] select_brick;
  bit                    select_cleared;
  bit                    select_counted;

  bit                    compare_valid = 0;
  logic [2:0]            compare_ray;
  bit                    compare_active;
  bit                    compare_data;
  bit                    compare_empty;
  bit                    compare_cleared;
  bit                    compare_counted;
  logic [4:0]            compare_length;

  always @(negedge clk) begin
    bit sampled;
    bit advanced;
    bit leapt;
    bit data_hit;
    bit empty_hit;

    // Outcome of the slot selected two cycles ago
    if (compare_valid) begin
      sampled  = sample_valid && sample_ray == compare_ray;
      advanced = advance_valid && advance_ray == compare_ray;
      leapt    = advanced && !sampled;

      if (!compare_cleared) begin
        judged++;
        if (compare_active && (compare_data || compare_empty))
          judged_resident++;
        if (!compare_active && advanced)
          violation($sformatf("ray %0d issued while not active", compare_ray));
        if (compare_active && compare_empty && !leapt && !(compare_data && sampled))
          violation($sformatf("ray %0d did not leap, its region is covered by an empty slot", compare_ray));
        if (compare_active && compare_data && !compare_empty && !sampled)
          violation($sformatf("ray %0d left a bubble with its brick resident", compare_ray));
        if (compare_active && !compare_data && !compare_empty && advanced)
          violation($sformatf("ray %0d issued without its brick", compare_ray));
      end

      if (compare_counted) begin
        if (!compare_active)
          idle++;
        else if (sampled)
          samples++;
        else if (leapt) begin
          leaps++;
          leap_steps += compare_length;
        end else
          bubbles++;
        if (compare_active && (compare_data || compare_empty)) begin
          resident_slots++;
          if (advanced)
            resident_issued++;
        end
      end
    end

    // Brick compare of the slot selected one cycle ago
    data_hit  = 0;
    empty_hit = 0;
    for (int s = 0; s < BRICK_SLOTS; s++) begin
      if (slot_valid[s] && slot_arrived[s]) begin
        if (slot_empty[s] && region_of(slot_brick[s]) == region_of(select_brick))
          empty_hit = 1;
        if (!slot_empty[s] && slot_brick[s] == select_brick)
          data_hit = 1;
      end
    end
    compare_valid   = select_valid;
    compare_ray     = select_ray;
    compare_active  = select_active;
    compare_data    = data_hit;
    compare_empty   = empty_hit;
    compare_cleared = select_cleared || rst || frame_clear;
    compare_counted = select_counted;
    compare_length  = advance_length;

    // Selection by the slot counter, which the core reset clears
    owner          = reset_before ? 3'd0 : owner + 3'd1;
    select_valid   = reset_seen;
    select_ray     = owner;
    select_active  = reset_seen && ray_active[owner];
    select_brick   = ray_brick[owner];
    select_cleared = rst || frame_clear;
    select_counted = counting;
    reset_before   = rst;
    if (rst)
      reset_seen = 1;
  end

endmodule
