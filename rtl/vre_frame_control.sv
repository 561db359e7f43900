// -----------------------------------------------------------------------------
// vre_frame_control.sv  Frame start, shadow registers and frame end
// -----------------------------------------------------------------------------

module vre_frame_control
  import vre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        start_req,
  output logic                        start_ack,
  output logic                        done_req,
  input  logic                        done_ack,
  output logic                        error_req,
  input  logic                        error_ack,
  output logic                        core_busy,
  output logic [31:0]                 frame_cycles,

  input  logic [3*9-1:0]              lite_volume_dim,
  input  logic [9:0]                  lite_image_width,
  input  logic [9:0]                  lite_image_height,
  input  logic [11:0]                 lite_threshold,
  input  logic [3*24-1:0]             lite_origin,
  input  logic [3*STEP_W-1:0]         lite_step_u,
  input  logic [3*STEP_W-1:0]         lite_step_v,
  input  logic [3*STEP_W-1:0]         lite_step_d,
  input  logic [32:0]                 lite_volume_addr,
  input  logic [32:0]                 lite_region_min_addr,
  input  logic [32:0]                 lite_region_max_addr,
  input  logic [TABLE_ENTRIES*32-1:0] lite_table,

  output logic [3*9-1:0]              volume_dim,
  output logic [9:0]                  image_width,
  output logic [9:0]                  image_height,
  output logic [3*24-1:0]             origin,
  output logic [3*STEP_W-1:0]         step_u,
  output logic [3*STEP_W-1:0]         step_v,
  output logic [3*STEP_W-1:0]         step_d,
  output logic [39:0]                 volume_addr,
  output logic [39:0]                 region_min_addr,
  output logic [39:0]                 region_max_addr,
  output logic [TABLE_ENTRIES-1:0]    zero_mask,
  output logic [2:0]                  step_pos,
  output logic [2:0]                  step_neg,

  output logic [COLUMNS-1:0]          frame_valid,
  output logic [3*BUS_W-1:0]          frame_image,
  input  logic [COLUMNS-1:0]          frame_taken,
  output logic                        frame_start,
  output logic                        frame_go,

  input  logic                        error_pulse,
  input  logic                        desc_sent,
  input  logic                        last_accepted,
  input  logic                        pixels_done,
  input  logic                        scheduler_idle,
  input  logic                        brick_path_idle,
  input  logic [COLUMNS-1:0]          streamer_idle,
  input  logic                        collectors_empty
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_BROADCAST,
    FRAME_RUN,
    FRAME_FINISH
  } frame_state_t;

  frame_state_t       state;
  logic               take_start;
  logic               shadow_load;
  logic [COLUMNS-1:0] frame_sent;
  logic               broadcast_done;
  logic               all_idle;
  logic               idle_seen;
  logic               run_idle;

  assign take_start     = (state == FRAME_IDLE) && start_req && !start_ack;
  assign broadcast_done = ((frame_sent | frame_taken) == '1);
  assign all_idle       = pixels_done && scheduler_idle && brick_path_idle && (streamer_idle == '1)
                          && collectors_empty;

  // ---------------------------------------------------------------------------
  // Frame sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= FRAME_IDLE;
      start_ack   <= 1'b0;
      done_req    <= 1'b0;
      core_busy   <= 1'b0;
      frame_sent  <= '0;
      shadow_load <= 1'b0;
      frame_start <= 1'b0;
      frame_go    <= 1'b0;
    end else begin
      shadow_load <= take_start;
      frame_start <= shadow_load;
      frame_go    <= 1'b0;

      if (take_start) begin
        start_ack <= 1'b1;
      end else if (!start_req) begin
        start_ack <= 1'b0;
      end

      if (done_req && done_ack) begin
        done_req <= 1'b0;
      end

      case (state)
        FRAME_IDLE: begin
          frame_sent <= '0;
          if (take_start) begin
            state     <= FRAME_BROADCAST;
            core_busy <= 1'b1;
          end
        end
        FRAME_BROADCAST: begin
          frame_sent <= frame_sent | frame_taken;
          if (broadcast_done) begin
            state    <= FRAME_RUN;
            frame_go <= 1'b1;
          end
        end
        FRAME_RUN: begin
          if (run_idle) begin
            state <= FRAME_FINISH;
          end
        end
        default: begin
          // The previous done handshake must be complete before a new one
          // starts. Busy falls with the request, so a start is never refused
          // after STATUS.done has been seen.
          if (!done_req && !done_ack) begin
            done_req  <= 1'b1;
            core_busy <= 1'b0;
            state     <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  // The frame message is offered from a register of its own, and the idle
  // test is registered too, because both feed wide enables downstream. The
  // idle register is cleared outside FRAME_RUN, so no idle state of the
  // frame before can end this one. The frame ends after two idle cycles in
  // a row, since the read master's busy flag is registered and lags by one
  // cycle: work handed to it in a cycle keeps its sender busy in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= '0;
      idle_seen   <= 1'b0;
      run_idle    <= 1'b0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        frame_valid[column] <= (state == FRAME_BROADCAST) && !broadcast_done && !frame_sent[column] && !frame_taken[column];
      end
      idle_seen <= (state == FRAME_RUN) && all_idle;
      run_idle  <= (state == FRAME_RUN) && all_idle && idle_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  // The copy is taken one cycle after the start is acknowledged, which keeps
  // the wide load enable off the handshake path. The lite side cannot change
  // a register that soon, because its next write needs several lite_clk cycles.

  logic [11:0]                 threshold;
  logic [TABLE_ENTRIES*32-1:0] table_entries;
  logic [32:0]                 volume_line;
  logic [32:0]                 region_min_line;
  logic [32:0]                 region_max_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      volume_dim   <= '0;
      image_width  <= '0;
      image_height <= '0;
      threshold    <= '0;
      step_d       <= '0;
      zero_mask    <= '0;
      step_pos     <= '0;
      step_neg     <= '0;
    end else if (shadow_load) begin
      volume_dim   <= lite_volume_dim;
      image_width  <= lite_image_width;
      image_height <= lite_image_height;
      threshold    <= lite_threshold;
      step_d       <= lite_step_d;
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        zero_mask[entry] <= (lite_table[entry*32+24 +: 8] == 8'd0);
      end
      for (int axis = 0; axis < 3; axis++) begin
        step_pos[axis] <= !lite_step_d[axis*STEP_W+STEP_W-1] && (lite_step_d[axis*STEP_W +: STEP_W] != '0);
        step_neg[axis] <= lite_step_d[axis*STEP_W+STEP_W-1];
      end
    end
  end

  // Geometry, table and addresses feed only data paths, so they keep no reset.
  always_ff @(posedge clk) begin
    if (shadow_load) begin
      origin          <= lite_origin;
      step_u          <= lite_step_u;
      step_v          <= lite_step_v;
      table_entries   <= lite_table;
      volume_line     <= lite_volume_addr;
      region_min_line <= lite_region_min_addr;
      region_max_line <= lite_region_max_addr;
    end
  end

  assign volume_addr     = {volume_line, 7'd0};
  assign region_min_addr = {region_min_line, 7'd0};
  assign region_max_addr = {region_max_line, 7'd0};

  always_comb begin
    frame_image = '0;
    frame_image[TABLE_ENTRIES*32-1:0] = table_entries;
    frame_image[559:544] = step_d[0*STEP_W +: STEP_W];
    frame_image[575:560] = step_d[1*STEP_W +: STEP_W];
    frame_image[591:576] = step_d[2*STEP_W +: STEP_W];
    frame_image[603:592] = threshold;
  end

  // ---------------------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------------------

  logic error_pending;
  logic error_raise;

  assign error_raise = (error_pending || error_pulse) && !error_req && !error_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_req     <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      if (error_req && error_ack) begin
        error_req <= 1'b0;
      end else if (error_raise) begin
        error_req <= 1'b1;
      end
      error_pending <= (error_pending || error_pulse) && !error_raise;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame cycle count
  // ---------------------------------------------------------------------------

  // cycle_count runs from the frame's first descriptor to its last pixel;
  // frame_cycles takes its value in the cycle that raises done_req and holds
  // it until the next frame completes, so FRAME_CYCLES keeps the previous
  // frame's count while a frame runs.
  logic        desc_seen;
  logic        counting;
  logic        done_raise;
  logic [31:0] cycle_count;

  assign done_raise = (state == FRAME_FINISH) && !done_req && !done_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycles <= '0;
      cycle_count  <= '0;
      desc_seen    <= 1'b0;
      counting     <= 1'b0;
    end else begin
      if (shadow_load) begin
        cycle_count <= '0;
        desc_seen   <= 1'b0;
        counting    <= 1'b0;
      end else begin
        if (desc_sent && !desc_seen) begin
          desc_seen <= 1'b1;
          counting  <= 1'b1;
        end else if (last_accepted) begin
          counting <= 1'b0;
        end
        if (counting) begin
          cycle_count <= cycle_count + 32'd1;
        end
      end
      if (done_raise) begin
        frame_cycles <= cycle_count;
      end
    end
  end

endmodule
