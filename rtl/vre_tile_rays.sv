// -----------------------------------------------------------------------------
// vre_tile_rays.sv  Ray state, issue slots and leaps
// -----------------------------------------------------------------------------

module vre_tile_rays
  import vre_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  input  logic                                    message_valid,
  input  logic [KIND_W-1:0]                       message_kind,
  input  logic [INDEX_W-1:0]                      message_index,
  input  logic [BUS_W-1:0]                        message_data,

  input  logic [BRICK_SLOTS-1:0]                  slot_valid,
  input  logic [BRICK_SLOTS-1:0]                  slot_arrived,
  input  logic [BRICK_SLOTS-1:0]                  slot_empty,
  input  logic [BRICK_SLOTS-1:0][BRICK_ID_W-1:0]  slot_brick,

  input  logic                                    packet_done,

  input  logic                                    terminate_valid,
  input  logic [2:0]                              terminate_ray,

  output logic                                    packet_start,
  output logic [RAYS-1:0]                         ray_active,
  output logic [RAYS-1:0][BRICK_ID_W-1:0]         ray_brick,
  output logic [RAYS-1:0]                         ray_ahead_valid,
  output logic [RAYS-1:0][BRICK_ID_W-1:0]         ray_ahead,
  output logic [2:0]                              step_positive,
  output logic [2:0]                              step_negative,

  output logic                                    sample_valid,
  output logic [2:0]                              sample_ray,
  output logic [BRICK_SLOTS-1:0]                  sample_slot,
  output logic [2:0][7:0]                         sample_fraction,
  output logic [2:0]                              sample_parity,
  output logic [2:0][2:0]                         sample_even_select,
  output logic [2:0][1:0]                         sample_odd_select,

  output logic [RAYS-1:0]                         rays_in_flight
);

  localparam int RecordW = 3 * POSITION_W + COUNT_W;
  localparam int RecordPitch = 96;

  logic frame_clear;
  logic desc_write;
  logic desc_last;

  assign frame_clear = message_valid & (message_kind == KIND_FRAME);
  assign desc_write  = message_valid & (message_kind == KIND_DESC);
  assign desc_last   = desc_write & (message_index == INDEX_W'(DESC_BEATS - 1));

  // ---------------------------------------------------------------------------
  // Step vector
  // ---------------------------------------------------------------------------

  logic [2:0][STEP_W-1:0]     step;
  logic [2:0][POSITION_W-1:0] step_once;
  logic [2:0][POSITION_W-1:0] step_twice;
  logic [2:0][POSITION_W-1:0] step_thrice;
  logic [2:0][POSITION_W-1:0] step_four;
  logic [2:0][POSITION_W-1:0] step_seven;
  logic [2:0][POSITION_W-1:0] step_eight;
  logic [2:0][POSITION_W-1:0] step_fifteen;
  logic [2:0][POSITION_W-1:0] step_sixteen;

  always_ff @(posedge clk) begin
    if (frame_clear & (message_index == INDEX_W'(FRAME_BEATS - 1))) begin
      step[0] <= message_data[47:32];
      step[1] <= message_data[63:48];
      step[2] <= message_data[79:64];
    end
  end

  // Odd multiples and signs of the step are kept in registers because the
  // step only changes on a frame message, long before any ray of the frame
  // issues.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      step_thrice[a]  <= step_once[a] + step_twice[a];
      step_seven[a]   <= step_eight[a] - step_once[a];
      step_fifteen[a] <= step_sixteen[a] - step_once[a];
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      step_once[a]     = POSITION_W'(signed'(step[a]));
      step_twice[a]    = step_once[a] << 1;
      step_four[a]     = step_once[a] << 2;
      step_eight[a]    = step_once[a] << 3;
      step_sixteen[a]  = step_once[a] << 4;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      step_positive[a] <= ~step[a][STEP_W-1] & (step[a] != '0);
      step_negative[a] <= step[a][STEP_W-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor load
  // ---------------------------------------------------------------------------

  // A record is x, y, z and count at a pitch of 96 bits in the descriptor
  // image, so some fields straddle two beats and every bit loads from its
  // own beat. A descriptor is held in its own register until the packet
  // before it has finished and sent every pixel, so the scheduler can send
  // it while that packet is still running.
  logic [RAYS-1:0][RecordW-1:0] record;
  logic [RAYS-1:0][RecordW-1:0] next_record;
  logic [RAYS-1:0][RecordW-1:0] desc_bits;
  logic [RAYS-1:0][RecordW-1:0] desc_load;
  logic                         desc_held;
  logic                         packet_load;

  for (genvar r = 0; r < RAYS; r++) begin : g_desc_ray
    for (genvar k = 0; k < RecordW; k++) begin : g_desc_bit
      localparam int ImageBit = RecordPitch * r + k;
      assign desc_bits[r][k] = message_data[ImageBit % BUS_W];
      assign desc_load[r][k] = desc_write & (message_index == INDEX_W'(ImageBit / BUS_W));
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      for (int k = 0; k < RecordW; k++) begin
        if (desc_load[r][k]) begin
          next_record[r][k] <= desc_bits[r][k];
        end
      end
    end
  end

  assign packet_load = desc_held & packet_done;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      desc_held <= 1'b0;
    end else if (desc_last) begin
      desc_held <= 1'b1;
    end else if (packet_load) begin
      desc_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_start <= 1'b0;
    end else begin
      packet_start <= packet_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue read
  // ---------------------------------------------------------------------------

  logic [2:0]           phase;
  logic [RAYS-1:0]      phase_onehot;
  logic [RecordW-1:0]   read_record;
  logic                 read_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= '0;
      phase_onehot <= RAYS'(1);
    end else begin
      phase        <= phase + 3'd1;
      phase_onehot <= {phase_onehot[RAYS-2:0], phase_onehot[RAYS-1]};
    end
  end

  always_comb begin
    read_record = '0;
    for (int r = 0; r < RAYS; r++) begin
      read_record = read_record | (phase_onehot[r] ? record[r] : '0);
    end
    read_active = |(phase_onehot & ray_active);
  end

  logic                 issue_valid;
  logic [2:0]           issue_ray;
  logic [RAYS-1:0]      issue_onehot;
  logic [RecordW-1:0]   issue_record;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= read_active;
    end
    issue_ray    <= phase;
    issue_onehot <= phase_onehot;
    issue_record <= read_record;
  end

  // ---------------------------------------------------------------------------
  // Residency
  // ---------------------------------------------------------------------------

  // Emptiness is decided for a whole 16-voxel region, so a slot marked empty
  // holds every brick of its region.
  logic [11:0]                        region;
  logic [BRICK_SLOTS-1:0][11:0]       slot_region;

  logic [2:0][POSITION_W-1:0] position;
  logic [COUNT_W-1:0]         count;
  logic [BRICK_ID_W-1:0]      brick;
  logic [BRICK_SLOTS-1:0]     hit;
  logic                       resident;
  logic                       in_empty;
  logic                       do_sample;
  logic                       do_leap;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      position[a] = issue_record[a*POSITION_W +: POSITION_W];
    end
    count = issue_record[3*POSITION_W +: COUNT_W];
    brick = {position[2][19:14], position[1][19:14], position[0][19:14]};
    region = {position[2][19:16], position[1][19:16], position[0][19:16]};
    for (int s = 0; s < BRICK_SLOTS; s++) begin
      slot_region[s] = {slot_brick[s][17:14], slot_brick[s][11:8], slot_brick[s][5:2]};
      hit[s] = slot_valid[s] & slot_arrived[s] & (slot_empty[s] ? (slot_region[s] == region)
                                                                 : (slot_brick[s] == brick));
    end
  end

  assign resident  = |hit;
  assign in_empty  = |(hit & slot_empty);
  assign do_sample = issue_valid & resident & ~in_empty;
  assign do_leap   = issue_valid & resident & in_empty;

  // ---------------------------------------------------------------------------
  // Next positions and leap length
  // ---------------------------------------------------------------------------

  // A leap skips samples of an empty region only. Regions are boxes, so
  // every sample between the ray and a later position in the same region
  // lies in that region too, and one compare at the far end is enough.
  logic [2:0][POSITION_W-1:0] ahead_one;
  logic [2:0][POSITION_W-1:0] ahead_two;
  logic [2:0][POSITION_W-1:0] ahead_three;
  logic [2:0][POSITION_W-1:0] ahead_four;
  logic [2:0][POSITION_W-1:0] ahead_seven;
  logic [2:0][POSITION_W-1:0] ahead_eight;
  logic [2:0][POSITION_W-1:0] ahead_fifteen;
  logic [2:0][POSITION_W-1:0] ahead_sixteen;
  logic                       inside_one;
  logic                       inside_two;
  logic                       inside_three;
  logic                       inside_seven;
  logic                       inside_fifteen;

  always_comb begin
    inside_one     = 1'b1;
    inside_two     = 1'b1;
    inside_three   = 1'b1;
    inside_seven   = 1'b1;
    inside_fifteen = 1'b1;
    for (int a = 0; a < 3; a++) begin
      ahead_one[a]     = position[a] + step_once[a];
      ahead_two[a]     = position[a] + step_twice[a];
      ahead_three[a]   = position[a] + step_thrice[a];
      ahead_four[a]    = position[a] + step_four[a];
      ahead_seven[a]   = position[a] + step_seven[a];
      ahead_eight[a]   = position[a] + step_eight[a];
      ahead_fifteen[a] = position[a] + step_fifteen[a];
      ahead_sixteen[a] = position[a] + step_sixteen[a];
      inside_one       = inside_one & (ahead_one[a][19:16] == position[a][19:16]);
      inside_two       = inside_two & (ahead_two[a][19:16] == position[a][19:16]);
      inside_three     = inside_three & (ahead_three[a][19:16] == position[a][19:16]);
      inside_seven     = inside_seven & (ahead_seven[a][19:16] == position[a][19:16]);
      inside_fifteen   = inside_fifteen & (ahead_fifteen[a][19:16] == position[a][19:16]);
    end
  end

  logic                       count_two_up;
  logic                       count_three_up;
  logic                       count_four_up;
  logic                       count_eight_up;
  logic                       count_sixteen_up;
  logic [4:0]                 advance_length;
  logic [2:0][POSITION_W-1:0] next_position;
  logic [COUNT_W-1:0]         next_count;
  logic                       last_step;
  logic                       advance;

  assign count_sixteen_up = |count[COUNT_W-1:4];
  assign count_eight_up   = |count[COUNT_W-1:3];
  assign count_four_up    = |count[COUNT_W-1:2];
  assign count_three_up   = count_four_up | (count[1:0] == 2'd3);
  assign count_two_up     = count_four_up | count[1];

  always_comb begin
    if (do_leap & count_sixteen_up & inside_fifteen) begin
      advance_length = 5'd16;
      next_position  = ahead_sixteen;
    end else if (do_leap & count_eight_up & inside_seven) begin
      advance_length = 5'd8;
      next_position  = ahead_eight;
    end else if (do_leap & count_four_up & inside_three) begin
      advance_length = 5'd4;
      next_position  = ahead_four;
    end else if (do_leap & count_three_up & inside_two) begin
      advance_length = 5'd3;
      next_position  = ahead_three;
    end else if (do_leap & count_two_up & inside_one) begin
      advance_length = 5'd2;
      next_position  = ahead_two;
    end else begin
      advance_length = 5'd1;
      next_position  = ahead_one;
    end
  end

  assign advance    = do_sample | do_leap;
  assign next_count = count - COUNT_W'(advance_length);
  assign last_step  = (count == COUNT_W'(advance_length));

  // ---------------------------------------------------------------------------
  // Ray records
  // ---------------------------------------------------------------------------

  // The advanced record is written back a cycle after the issue, five
  // cycles before the ray is read again. The stage counts as in flight, so
  // no packet can load over a pending write.
  logic                       update_valid;
  logic [RAYS-1:0]            update_onehot;
  logic [2:0]                 update_ray;
  logic                       update_last;
  logic [RecordW-1:0]         update_record;

  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= advance;
    end
    update_onehot <= issue_onehot;
    update_ray    <= issue_ray;
    update_last   <= last_step;
    update_record <= {next_count, next_position[2], next_position[1], next_position[0]};
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      if (packet_load) begin
        record[r] <= next_record[r];
      end else if (update_valid & update_onehot[r]) begin
        record[r] <= update_record;
      end
    end
  end

  // A ray only ever loses its active flag here, so an issue that read a
  // stale flag cannot revive a ray that the compositor has just ended.
  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      ray_active <= '0;
    end else begin
      for (int r = 0; r < RAYS; r++) begin
        if (packet_start) begin
          ray_active[r] <= |record[r][3*POSITION_W +: COUNT_W];
        end
        if (update_valid & update_last & update_onehot[r]) begin
          ray_active[r] <= 1'b0;
        end
        if (terminate_valid & (terminate_ray == 3'(r))) begin
          ray_active[r] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      ray_brick[r] = {record[r][59:54], record[r][39:34], record[r][19:14]};
    end
  end

  // ---------------------------------------------------------------------------
  // Look-ahead brick
  // ---------------------------------------------------------------------------

  // Every issue notes the brick that the ray reaches eight steps on, so that
  // the request logic can ask for it before the ray gets there. The count
  // check keeps the position inside the volume.
  logic [BRICK_ID_W-1:0] eight_brick;
  logic                  eight_valid;

  assign eight_brick = {ahead_eight[2][19:14], ahead_eight[1][19:14], ahead_eight[0][19:14]};
  assign eight_valid = issue_valid & (count > COUNT_W'(8)) & (eight_brick != brick);

  always_ff @(posedge clk) begin
    if (rst | frame_clear | packet_start) begin
      ray_ahead_valid <= '0;
    end else begin
      for (int r = 0; r < RAYS; r++) begin
        if (issue_valid & issue_onehot[r]) begin
          ray_ahead_valid[r] <= eight_valid;
        end
      end
    end
    for (int r = 0; r < RAYS; r++) begin
      if (issue_valid & issue_onehot[r]) begin
        ray_ahead[r] <= eight_brick;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample to the brick buffer
  // ---------------------------------------------------------------------------

  // Along each axis the corner pair (l, l+1) has one even and one odd local
  // coordinate. The even one sits at index (l+1)/2 of the even banks, the odd
  // one at index l/2 of the odd banks. Both are decoded here, a stage ahead
  // of the bank read.
  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= do_sample;
    end
    sample_ray  <= issue_ray;
    sample_slot <= hit;
    for (int a = 0; a < 3; a++) begin
      sample_fraction[a]       <= position[a][11:4];
      sample_parity[a]         <= position[a][12];
      sample_even_select[a][0] <= (position[a][13:12] == 2'd0);
      sample_even_select[a][1] <= (position[a][13:12] == 2'd1) | (position[a][13:12] == 2'd2);
      sample_even_select[a][2] <= (position[a][13:12] == 2'd3);
      sample_odd_select[a][0]  <= ~position[a][13];
      sample_odd_select[a][1]  <= position[a][13];
    end
  end

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      rays_in_flight[r] = (issue_valid & (issue_ray == 3'(r)))
                        | (update_valid & (update_ray == 3'(r)))
                        | (sample_valid & (sample_ray == 3'(r)));
    end
  end

endmodule
