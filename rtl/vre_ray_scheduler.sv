// -----------------------------------------------------------------------------
// vre_ray_scheduler.sv  Packet walk, ray setup and descriptor dispatch
// -----------------------------------------------------------------------------

module vre_ray_scheduler
  import vre_pkg::COLUMNS, vre_pkg::ROW_W, vre_pkg::TAG_W, vre_pkg::BUS_W, vre_pkg::STEP_W,
         vre_pkg::POSITION_W, vre_pkg::COUNT_W, vre_pkg::RAYS;
#(
  parameter int TILE_ROWS = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    frame_go,
  input  logic [3*24-1:0]         origin,
  input  logic [3*STEP_W-1:0]     step_u,
  input  logic [3*STEP_W-1:0]     step_v,
  input  logic [3*STEP_W-1:0]     step_d,
  input  logic [3*9-1:0]          volume_dim,
  input  logic [9:0]              image_width,
  input  logic [9:0]              image_height,

  input  logic [COLUMNS-1:0]      pixel_valid,
  input  logic [COLUMNS*ROW_W-1:0] pixel_row,

  output logic [COLUMNS-1:0]      desc_valid,
  output logic [ROW_W-1:0]        desc_row,
  output logic [TAG_W-1:0]        desc_tag,
  output logic [3*BUS_W-1:0]      desc_image,
  input  logic [COLUMNS-1:0]      desc_taken,

  output logic                    desc_sent,
  output logic                    idle
);

  localparam int AXES        = 3;
  localparam int POS_W       = 28;
  localparam int K_W         = 28;
  localparam int RECORD_W    = 3 * POSITION_W + COUNT_W;
  localparam int RECORD_BITS = 96;
  localparam int MAX_COUNT   = (1 << COUNT_W) - 1;

  // ---------------------------------------------------------------------------
  // Reset mark for the checks
  // ---------------------------------------------------------------------------

  // The checks wait until a reset has reached this module for twelve
  // cycles, since runs from a random start judge nothing before that. A
  // random start can begin with a pulse of one or two cycles, which clears
  // this module but not the items on the columns' return chains, and twelve
  // cycles outlast their round trip. The mark has sixteen bits
  // because a single flag would start set in half of those runs. Only the
  // checks read it, so synthesis removes it.
  localparam logic [15:0] RESET_MARK = 16'h5a3c;

  logic [15:0] reset_mark;
  logic [11:0] reset_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[10:0], rst};
    if (rst && reset_history == '1)
      reset_mark <= RESET_MARK;
  end

  // ---------------------------------------------------------------------------
  // Frame constants
  // ---------------------------------------------------------------------------

  logic signed [POS_W-1:0]      origin_axis [AXES];
  logic signed [POS_W-1:0]      u_axis      [AXES];
  logic signed [POS_W-1:0]      v_axis      [AXES];
  logic signed [STEP_W-1:0]     d_axis      [AXES];
  logic        [POSITION_W-1:0] limit_axis  [AXES];
  logic        [STEP_W-1:0]     d_magnitude [AXES];
  logic        [AXES-1:0]       d_up;
  logic        [AXES-1:0]       d_zero;

  // The steps and limits are copied beside the units that use them, a cycle
  // after the shadow registers. The copies settle before frame_go, which
  // follows the shadow load by two cycles or more.
  for (genvar axis = 0; axis < AXES; axis++) begin : g_constant
    assign origin_axis[axis] = POS_W'($signed(origin[axis*24 +: 24]));

    always_ff @(posedge clk) begin
      u_axis[axis]     <= POS_W'($signed(step_u[axis*STEP_W +: STEP_W]));
      v_axis[axis]     <= POS_W'($signed(step_v[axis*STEP_W +: STEP_W]));
      d_axis[axis]     <= $signed(step_d[axis*STEP_W +: STEP_W]);

      // L = n*4096 - 1, with n - 1 at most 255
      limit_axis[axis] <= {8'(volume_dim[axis*9 +: 9] - 9'd1), 12'hfff};
    end

    // The step is fixed from the shadow copy until the frame ends, so the
    // dividers may take its magnitude as a constant.
    always_ff @(posedge clk) begin
      d_magnitude[axis] <= step_d[axis*STEP_W+STEP_W-1] ? STEP_W'(-step_d[axis*STEP_W +: STEP_W]) : step_d[axis*STEP_W +: STEP_W];
      d_up[axis]        <= !step_d[axis*STEP_W+STEP_W-1];
      d_zero[axis]      <= (step_d[axis*STEP_W +: STEP_W] == '0);
    end
  end

  logic [7:0] last_packet_x;
  logic [8:0] last_packet_y;

  assign last_packet_x = 8'(image_width[9:2] - 8'd1);
  assign last_packet_y = 9'(image_height[9:1] - 9'd1);

  // Width is a multiple of 4 and height a multiple of 2
  logic unused_image_bits;

  assign unused_image_bits = ^{image_width[1:0], image_height[0]};

  // ---------------------------------------------------------------------------
  // Descriptor queue state
  // ---------------------------------------------------------------------------

  // An entry is reserved when its packet starts to issue and freed when its
  // descriptor is sent. Issue, results and dispatch each keep a pointer.
  // The queue holds an entry for every tile, because a tile takes only one
  // descriptor before pixels of it come back, and a new entry is complete
  // only about 52 cycles after its packet starts. Tiles that come free
  // together are then served from complete entries.
  localparam int QUEUE      = COLUMNS * TILE_ROWS;
  localparam int QUEUE_W    = $clog2(QUEUE);
  localparam int RESERVED_W = $clog2(QUEUE + 1);

  logic [RECORD_W-1:0]   queue_record [QUEUE][RAYS];
  logic [TAG_W-1:0]      queue_tag    [QUEUE];
  logic [POSITION_W-1:0] queue_base   [QUEUE][AXES];
  logic [QUEUE-1:0]      queue_valid;
  logic [RESERVED_W-1:0] reserved;
  logic [QUEUE_W-1:0]    issue_entry;
  logic [QUEUE_W-1:0]    build_entry;
  logic [QUEUE_W-1:0]    head_entry;
  logic                  entry_done;
  logic                  dispatch_taken;

  // ---------------------------------------------------------------------------
  // Packet walk
  // ---------------------------------------------------------------------------

  // A packet issues two divisions per ray and axis in 16 cycles. The next
  // packet may start while the results of this one are still in the dividers.
  typedef enum logic {
    WALK_WAIT,
    WALK_ISSUE
  } walk_state_t;

  walk_state_t             walk_state;
  logic                    running;
  logic [7:0]              packet_x;
  logic [8:0]              packet_y;
  logic signed [POS_W-1:0] row_base     [AXES];
  logic signed [POS_W-1:0] packet_base  [AXES];
  logic signed [POS_W-1:0] ray_position [AXES];
  logic [3:0]              issue_count;
  logic                    packet_begin;
  logic                    packet_last_issue;
  logic                    last_packet;
  logic [2:0]              issue_ray;
  logic                    issue_half;

  assign issue_ray         = issue_count[3:1];
  assign issue_half        = issue_count[0];
  assign packet_begin      = (walk_state == WALK_WAIT) && running && (reserved != RESERVED_W'(QUEUE));
  assign packet_last_issue = (walk_state == WALK_ISSUE) && (issue_count == 4'd15);
  assign last_packet       = (packet_x == last_packet_x) && (packet_y == last_packet_y);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state  <= WALK_WAIT;
      running     <= 1'b0;
      issue_count <= '0;
    end else begin
      if (frame_go) begin
        running <= 1'b1;
      end else if (packet_last_issue && last_packet) begin
        running <= 1'b0;
      end

      case (walk_state)
        WALK_WAIT: begin
          if (packet_begin) begin
            walk_state  <= WALK_ISSUE;
            issue_count <= '0;
          end
        end
        default: begin
          issue_count <= issue_count + 4'd1;
          if (packet_last_issue) begin
            walk_state <= WALK_WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_go) begin
      packet_x <= '0;
      packet_y <= '0;
    end else if (packet_last_issue) begin
      if (packet_x == last_packet_x) begin
        packet_x <= '0;
        packet_y <= packet_y + 9'd1;
      end else begin
        packet_x <= packet_x + 8'd1;
      end
    end
  end

  // The next packet's and row's bases are summed a cycle ahead. A packet
  // issues for 16 cycles, so the bases never move in two cycles running.
  logic walk_moved;

  always_ff @(posedge clk) begin
    walk_moved <= frame_go || packet_last_issue;
    if (!rst && reset_mark == RESET_MARK) begin
      assert (!(walk_moved && packet_last_issue))
        else $error("vre_ray_scheduler: packet bases moved in consecutive cycles");
    end
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : g_walk
    logic signed [POS_W-1:0] next_packet;
    logic signed [POS_W-1:0] next_row;

    always_ff @(posedge clk) begin
      next_packet <= packet_base[axis] + (u_axis[axis] <<< 2);
      next_row    <= row_base[axis] + (v_axis[axis] <<< 1);
    end

    always_ff @(posedge clk) begin
      if (frame_go) begin
        row_base[axis]    <= origin_axis[axis];
        packet_base[axis] <= origin_axis[axis];
      end else if (packet_last_issue) begin
        if (packet_x == last_packet_x) begin
          row_base[axis]    <= next_row;
          packet_base[axis] <= next_row;
        end else begin
          packet_base[axis] <= next_packet;
        end
      end
    end

    // Ray i sits at x offset i & 3 and y offset i >> 2 within its packet.
    // The start of the second pixel row is formed ahead, off the ray path.
    logic signed [POS_W-1:0] second_row;

    always_ff @(posedge clk) begin
      second_row <= packet_base[axis] + v_axis[axis];
    end

    always_ff @(posedge clk) begin
      if (packet_begin) begin
        ray_position[axis] <= packet_base[axis];
      end else if (walk_state == WALK_ISSUE && issue_half) begin
        if (issue_ray == 3'd3) begin
          ray_position[axis] <= second_row;
        end else begin
          ray_position[axis] <= ray_position[axis] + u_axis[axis];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Division requests
  // ---------------------------------------------------------------------------

  // Even cycles ask for the lowest k inside (numerator A), odd cycles for the
  // highest (numerator B). D > 0: A = -P0, B = L - P0. D < 0: A = P0 - L,
  // B = P0. A zero step is treated as D > 0 for the flags.
  logic [K_W-1:0] divide_numerator [AXES];
  logic [1:0]     divide_tag       [AXES];

  for (genvar axis = 0; axis < AXES; axis++) begin : g_request
    logic signed [POS_W:0] offset;
    logic signed [POS_W:0] position;
    logic signed [POS_W:0] numerator;
    logic                  level;
    logic                  no_bound;
    logic                  miss;

    // A zero numerator is found by comparing the operands, beside the
    // subtraction rather than after it
    always_comb begin
      position = (POS_W+1)'(ray_position[axis]);
      if (issue_half == d_up[axis]) begin
        offset = (POS_W+1)'($signed({1'b0, limit_axis[axis]}));
      end else begin
        offset = '0;
      end
      if (d_up[axis]) begin
        numerator = offset - position;
      end else begin
        numerator = position - offset;
      end
      level = (position == offset);

      if (!issue_half) begin
        no_bound = d_zero[axis] || numerator[POS_W] || level;
        miss     = 1'b0;
      end else begin
        no_bound = d_zero[axis];
        miss     = numerator[POS_W] || (d_zero[axis] && position[POS_W]);
      end
    end

    assign divide_numerator[axis] = numerator[K_W-1:0];
    assign divide_tag[axis]       = {no_bound, miss};
  end

  // ---------------------------------------------------------------------------
  // Dividers
  // ---------------------------------------------------------------------------

  logic [AXES-1:0]   quotient_valid;
  logic [K_W-1:0]    quotient     [AXES];
  logic [STEP_W-1:0] remainder    [AXES];
  logic [1:0]        quotient_tag [AXES];

  for (genvar axis = 0; axis < AXES; axis++) begin : g_divider
    vre_divider #(
      .NUMERATOR_W (K_W),
      .DIVISOR_W   (STEP_W),
      .TAG_W       (2)
    ) u_divider (
      .clk           (clk),
      .rst           (rst),
      .divisor       (d_magnitude[axis]),
      .in_valid      (walk_state == WALK_ISSUE),
      .in_numerator  (divide_numerator[axis]),
      .in_tag        (divide_tag[axis]),
      .out_valid     (quotient_valid[axis]),
      .out_quotient  (quotient[axis]),
      .out_remainder (remainder[axis]),
      .out_tag       (quotient_tag[axis])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 1: interval ends per axis
  // ---------------------------------------------------------------------------

  // Results leave the dividers in issue order, so a count names the ray.
  // The three dividers run in step, so the valid of axis 0 serves all three.
  logic            result_valid;
  logic [3:0]      result_count;
  logic [K_W-1:0]  lowest  [AXES];
  logic [K_W-1:0]  highest [AXES];
  logic [AXES-1:0] axis_miss;
  logic            stage1_valid;
  logic [2:0]      stage1_ray;

  assign result_valid = quotient_valid[0];

  always_ff @(posedge clk) begin
    if (!rst && reset_mark == RESET_MARK) begin
      assert (quotient_valid == '0 || quotient_valid == '1)
        else $error("vre_ray_scheduler: dividers out of step");
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      result_count <= '0;
      stage1_valid <= 1'b0;
    end else begin
      if (result_valid) begin
        result_count <= result_count + 4'd1;
      end
      stage1_valid <= result_valid && result_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_count[0]) begin
      stage1_ray <= result_count[3:1];
    end
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : g_stage1
    always_ff @(posedge clk) begin
      if (result_valid && !result_count[0]) begin
        if (quotient_tag[axis][1]) begin
          lowest[axis] <= '0;
        end else begin
          lowest[axis] <= quotient[axis] + K_W'(remainder[axis] != '0);
        end
      end
      if (result_valid && result_count[0]) begin
        if (quotient_tag[axis][1]) begin
          highest[axis] <= '1;
        end else begin
          highest[axis] <= quotient[axis];
        end
        axis_miss[axis] <= quotient_tag[axis][0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: first and last step of the ray
  // ---------------------------------------------------------------------------

  logic [K_W-1:0] first_step;
  logic [K_W-1:0] last_step;
  logic           stage2_miss;
  logic           stage2_valid;
  logic [2:0]     stage2_ray;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      first_step  <= (lowest[0] > lowest[1]) ? ((lowest[0] > lowest[2]) ? lowest[0] : lowest[2])
                                             : ((lowest[1] > lowest[2]) ? lowest[1] : lowest[2]);
      last_step   <= (highest[0] < highest[1]) ? ((highest[0] < highest[2]) ? highest[0] : highest[2])
                                               : ((highest[1] < highest[2]) ? highest[1] : highest[2]);
      stage2_miss <= |axis_miss;
      stage2_ray  <= stage1_ray;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: interval length
  // ---------------------------------------------------------------------------

  logic [K_W:0]          span;
  logic [POSITION_W-1:0] stage3_first;
  logic                  stage3_miss;
  logic                  stage3_valid;
  logic [2:0]            stage3_ray;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      span         <= {1'b0, last_step} - {1'b0, first_step};
      stage3_first <= first_step[POSITION_W-1:0];
      stage3_miss  <= stage2_miss;
      stage3_ray   <= stage2_ray;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: step count and partial products of k0 * D
  // ---------------------------------------------------------------------------

  logic                  stage4_hit;
  logic [COUNT_W-1:0]    stage4_count;
  logic [14:0]           product_low     [AXES];
  logic [14:0]           product_next    [AXES];
  logic [9:0]            product_middle  [AXES];
  logic [9:0]            product_high    [AXES];
  logic [POSITION_W-1:0] stage4_position [AXES];
  logic                  stage4_valid;
  logic [2:0]            stage4_ray;
  logic                  hit;

  assign hit = !stage3_miss && !span[K_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_hit <= hit;
      stage4_ray <= stage3_ray;
      if (!hit) begin
        stage4_count <= '0;
      end else if (span[K_W-1:0] >= K_W'(MAX_COUNT - 1)) begin
        stage4_count <= COUNT_W'(MAX_COUNT);
      end else begin
        stage4_count <= span[COUNT_W-1:0] + COUNT_W'(1);
      end
    end
  end

  // k0 * D modulo 2^20 from partial products of at most 10 x 10 bits, the
  // low one split again at bit 5 of D. The high half of k0 times the high
  // half of D lies above bit 19 and drops out.
  // P0 of the ray is formed again from its packet base, in ray order and
  // modulo 2^20, because the start position of a ray that hits lies in 0..L.
  // Results reach stage 3 at most every second cycle, so the stepped
  // position and the second row's start are summed in the cycle between.
  always_ff @(posedge clk) begin
    if (!rst && reset_mark == RESET_MARK) begin
      assert (!(stage3_valid && stage4_valid))
        else $error("vre_ray_scheduler: rays in consecutive cycles at stage 3");
    end
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : g_product
    logic [POSITION_W-1:0] step_wide;
    logic [POSITION_W-1:0] base;
    logic [POSITION_W-1:0] stepped;
    logic [POSITION_W-1:0] row_start;

    assign step_wide = POSITION_W'(d_axis[axis]);
    assign base      = queue_base[build_entry][axis];

    always_ff @(posedge clk) begin
      stepped   <= stage4_position[axis] + POSITION_W'(u_axis[axis]);
      row_start <= base + POSITION_W'(v_axis[axis]);
    end

    always_ff @(posedge clk) begin
      if (stage3_valid) begin
        product_low[axis]    <= 15'(stage3_first[9:0] * step_wide[4:0]);
        product_next[axis]   <= 15'(stage3_first[9:0] * step_wide[9:5]);
        product_middle[axis] <= 10'(stage3_first[9:0] * step_wide[19:10]);
        product_high[axis]   <= 10'(stage3_first[19:10] * step_wide[9:0]);
        if (stage3_ray == 3'd0) begin
          stage4_position[axis] <= base;
        end else if (stage3_ray == 3'd4) begin
          stage4_position[axis] <= row_start;
        end else begin
          stage4_position[axis] <= stepped;
        end
      end
    end
  end

  assign entry_done = stage4_valid && (stage4_ray == 3'd7);

  // ---------------------------------------------------------------------------
  // Stage 5: partial sums
  // ---------------------------------------------------------------------------

  logic                  stage5_valid;
  logic                  stage5_last;
  logic                  stage5_hit;
  logic [2:0]            stage5_ray;
  logic [QUEUE_W-1:0]    stage5_entry;
  logic [COUNT_W-1:0]    stage5_count;
  logic [POSITION_W-1:0] stage5_position [AXES];
  logic [9:0]            stage5_upper    [AXES];

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
    stage5_last  <= entry_done;
    stage5_hit   <= stage4_hit;
    stage5_ray   <= stage4_ray;
    stage5_entry <= build_entry;
    stage5_count <= stage4_count;
    for (int axis = 0; axis < AXES; axis++) begin
      stage5_position[axis] <= stage4_position[axis] + POSITION_W'(product_low[axis]) + {product_next[axis], 5'd0};
      stage5_upper[axis]    <= product_middle[axis] + product_high[axis];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: start position into the queue
  // ---------------------------------------------------------------------------

  logic [RECORD_W-1:0] record;

  always_comb begin
    record = '0;
    record[RECORD_W-1 -: COUNT_W] = stage5_count;
    for (int axis = 0; axis < AXES; axis++) begin
      if (stage5_hit) begin
        record[axis*POSITION_W +: POSITION_W] = stage5_position[axis] + {stage5_upper[axis], 10'd0};
      end
    end
  end

  // The record is registered once before it fans out to every queue entry
  logic                  stage6_valid;
  logic                  stage6_last;
  logic [2:0]            stage6_ray;
  logic [QUEUE_W-1:0]    stage6_entry;
  logic [RECORD_W-1:0]   stage6_record;

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
    stage6_last   <= stage5_last;
    stage6_ray    <= stage5_ray;
    stage6_entry  <= stage5_entry;
    stage6_record <= record;
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      queue_record[stage6_entry][stage6_ray] <= stage6_record;
    end
    if (packet_begin) begin
      queue_tag[issue_entry] <= {packet_y, 1'b0, packet_x, 2'b00};
      for (int axis = 0; axis < AXES; axis++) begin
        queue_base[issue_entry][axis] <= packet_base[axis][POSITION_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      queue_valid <= '0;
      reserved    <= '0;
      issue_entry <= '0;
      build_entry <= '0;
      head_entry  <= '0;
    end else begin
      if (packet_begin && !dispatch_taken) begin
        reserved <= reserved + 1'b1;
      end else if (dispatch_taken && !packet_begin) begin
        reserved <= reserved - 1'b1;
      end
      if (packet_begin) begin
        issue_entry <= (issue_entry == QUEUE_W'(QUEUE - 1)) ? '0 : issue_entry + 1'b1;
      end
      if (entry_done) begin
        build_entry <= (build_entry == QUEUE_W'(QUEUE - 1)) ? '0 : build_entry + 1'b1;
      end
      if (stage6_valid && stage6_last) begin
        queue_valid[stage6_entry] <= 1'b1;
      end
      if (dispatch_taken) begin
        queue_valid[head_entry] <= 1'b0;
        head_entry              <= (head_entry == QUEUE_W'(QUEUE - 1)) ? '0 : head_entry + 1'b1;
      end
    end
  end

  always_comb begin
    desc_image = '0;
    for (int ray = 0; ray < RAYS; ray++) begin
      desc_image[ray*RECORD_BITS +: RECORD_W] = queue_record[head_entry][ray];
    end
  end

  assign desc_tag = queue_tag[head_entry];

  // ---------------------------------------------------------------------------
  // Tile choice
  // ---------------------------------------------------------------------------

  // A tile holds one packet that runs and one descriptor that waits, so it
  // takes a second descriptor once half the pixels of its packet are back.
  // Idle tiles come first, then those, nearest row first, then west to east.
  logic [1:0]         tile_packets [TILE_ROWS][COLUMNS];
  logic [2:0]         pixels_back  [TILE_ROWS][COLUMNS];
  logic               dispatch_valid;
  logic [1:0]         dispatch_column;
  logic               free_found;
  logic [1:0]         free_column;
  logic [ROW_W-1:0]   free_row;

  always_comb begin
    logic             idle_found;
    logic [1:0]       idle_column;
    logic [ROW_W-1:0] idle_row;
    logic             late_found;
    logic [1:0]       late_column;
    logic [ROW_W-1:0] late_row;
    idle_found  = 1'b0;
    idle_column = '0;
    idle_row    = '0;
    late_found  = 1'b0;
    late_column = '0;
    late_row    = '0;
    for (int row = TILE_ROWS - 1; row >= 0; row--) begin
      for (int column = COLUMNS - 1; column >= 0; column--) begin
        if (tile_packets[row][column] == 2'd0) begin
          idle_found  = 1'b1;
          idle_column = 2'(column);
          idle_row    = ROW_W'(row);
        end
        if (tile_packets[row][column] == 2'd1 && pixels_back[row][column][2]) begin
          late_found  = 1'b1;
          late_column = 2'(column);
          late_row    = ROW_W'(row);
        end
      end
    end
    free_found  = idle_found | late_found;
    free_column = idle_found ? idle_column : late_column;
    free_row    = idle_found ? idle_row : late_row;
  end

  assign dispatch_taken = |(desc_valid & desc_taken);
  assign desc_sent      = dispatch_taken;

  always_ff @(posedge clk) begin
    if (rst || frame_go) begin
      dispatch_valid <= 1'b0;
    end else if (dispatch_taken) begin
      dispatch_valid <= 1'b0;
    end else if (!dispatch_valid && queue_valid[head_entry] && free_found) begin
      dispatch_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!dispatch_valid) begin
      dispatch_column <= free_column;
      desc_row        <= free_row;
    end
  end

  // Each column's valid is a register of its own, decoded a cycle ahead,
  // because it steers the streamer's brick ready and so the wide delivery
  // enables.
  logic       dispatch_next;
  logic [1:0] column_next;

  assign dispatch_next = !dispatch_taken && (dispatch_valid || (queue_valid[head_entry] && free_found));
  assign column_next   = dispatch_valid ? dispatch_column : free_column;

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (rst || frame_go)
        desc_valid[column] <= 1'b0;
      else
        desc_valid[column] <= dispatch_next && (column_next == 2'(column));
    end
  end

  // ---------------------------------------------------------------------------
  // Packets per tile
  // ---------------------------------------------------------------------------

  // Pixels return in packet order, so the count belongs to the older packet.
  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_busy_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_busy_column
      logic arrival;
      logic assigned;
      logic retired;

      assign arrival  = pixel_valid[column] && (pixel_row[column*ROW_W +: ROW_W] == ROW_W'(row));
      assign assigned = dispatch_taken && (dispatch_column == 2'(column)) && (desc_row == ROW_W'(row));
      assign retired  = arrival && (pixels_back[row][column] == 3'd7);

      always_ff @(posedge clk) begin
        if (rst || frame_go) begin
          tile_packets[row][column] <= '0;
          pixels_back[row][column]  <= '0;
        end else begin
          tile_packets[row][column] <= tile_packets[row][column] + 2'(assigned) - 2'(retired);
          if (arrival) begin
            pixels_back[row][column] <= pixels_back[row][column] + 3'd1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst && !frame_go && reset_mark == RESET_MARK) begin
          assert (!arrival || tile_packets[row][column] != 2'd0)
            else $error("vre_ray_scheduler: pixel from a tile without a packet");
          assert (!assigned || tile_packets[row][column] != 2'd2)
            else $error("vre_ray_scheduler: descriptor for a tile that holds two packets");
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame end
  // ---------------------------------------------------------------------------

  assign idle = !running && (walk_state == WALK_WAIT) && (reserved == '0);

endmodule
