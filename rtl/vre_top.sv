// -----------------------------------------------------------------------------
// vre_top.sv  Volume rendering engine top level
// -----------------------------------------------------------------------------

module vre_top
  import vre_pkg::COLUMNS, vre_pkg::SCAN_TILE, vre_pkg::SCAN_TOP, vre_pkg::BUS_W, vre_pkg::MASK_W,
         vre_pkg::KIND_W, vre_pkg::INDEX_W, vre_pkg::TAG_W, vre_pkg::BRICK_ID_W, vre_pkg::ROW_W,
         vre_pkg::PIX_DATA_W, vre_pkg::BRICK_IMAGE_W, vre_pkg::TABLE_ENTRIES, vre_pkg::STEP_W;
#(
  parameter int TILE_ROWS = 3
) (
  input  logic          clk,
  input  logic          lite_clk_en,
  input  logic          rst_n,
  input  logic          lite_rst_n,

  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,

  input  logic [7:0]    s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [7:0]    s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [SCAN_TOP-1:0] scan_in,
  output logic [SCAN_TOP-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic lite_clk;
  logic core_rst_n;
  logic lite_sync_rst_n;
  logic rst;
  logic lite_rst;

  vre_clock_gate u_lite_clock_gate (
    .clk         (clk),
    .enable      (lite_clk_en),
    .test_enable (test_mode),
    .gated_clk   (lite_clk)
  );

  vre_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  vre_reset_sync u_lite_reset_sync (
    .clk         (lite_clk),
    .reset_in_n  (lite_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (lite_sync_rst_n)
  );

  assign rst      = !core_rst_n;
  assign lite_rst = !lite_sync_rst_n;

  // Core reset, one register a unit
  //
  // Each unit's reset tree then starts beside the unit, where a single tree
  // from the synchronizer would cross the whole strip in one cycle. Every
  // unit still enters and leaves reset in the same cycle. In test_mode the
  // registers are bypassed with the synchronizer.
  localparam int RESETS = 10 + 2 * COLUMNS;

  logic [RESETS-1:0] unit_rst_q;
  logic [RESETS-1:0] unit_rst;

  always_ff @(posedge clk)
    unit_rst_q <= {RESETS{rst}};

  assign unit_rst = test_mode ? {RESETS{!rst_n}} : unit_rst_q;

  // Valid outputs in reset
  //
  // rst_n is the ARESETn of m_axi and m_axis, and lite_rst_n that of
  // s_axil. The units see a reset through its synchronizer, two or three
  // cycles after the port falls, so each valid port is also held low by its
  // reset port directly: it is 0 from the first edge at which the reset
  // port is low, and follows its unit again once the synchronized reset has
  // cleared the unit. Release stays synchronous, since a unit's valid
  // register is 0 until the synchronizer lets the unit go. In test_mode the
  // reset ports act on the units directly and the hold is off.
  logic arvalid_q;
  logic tvalid_q;
  logic bvalid_q;
  logic rvalid_q;

  assign m_axi_arvalid = arvalid_q && (rst_n || test_mode);
  assign m_axis_tvalid = tvalid_q  && (rst_n || test_mode);
  assign s_axil_bvalid = bvalid_q  && (lite_rst_n || test_mode);
  assign s_axil_rvalid = rvalid_q  && (lite_rst_n || test_mode);

  // ---------------------------------------------------------------------------
  // AXI4-Lite registers
  // ---------------------------------------------------------------------------

  logic                        start_req;
  logic                        start_ack;
  logic                        done_req;
  logic                        done_ack;
  logic                        error_req;
  logic                        error_ack;
  logic                        core_busy;
  logic [31:0]                 frame_cycles;

  logic [3*9-1:0]              lite_volume_dim;
  logic [9:0]                  lite_image_width;
  logic [9:0]                  lite_image_height;
  logic [11:0]                 lite_threshold;
  logic [3*24-1:0]             lite_origin;
  logic [3*STEP_W-1:0]         lite_step_u;
  logic [3*STEP_W-1:0]         lite_step_v;
  logic [3*STEP_W-1:0]         lite_step_d;
  logic [32:0]                 lite_volume_addr;
  logic [32:0]                 lite_region_min_addr;
  logic [32:0]                 lite_region_max_addr;
  logic [TABLE_ENTRIES*32-1:0] lite_table;

  vre_lite_regs #(
    .TILE_ROWS (TILE_ROWS)
  ) u_lite_regs (
    .lite_clk        (lite_clk),
    .lite_rst        (lite_rst),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (bvalid_q),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (rvalid_q),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .start_req       (start_req),
    .start_ack       (start_ack),
    .done_req        (done_req),
    .done_ack        (done_ack),
    .error_req       (error_req),
    .error_ack       (error_ack),
    .core_busy       (core_busy),
    .frame_cycles    (frame_cycles),
    .volume_dim      (lite_volume_dim),
    .image_width     (lite_image_width),
    .image_height    (lite_image_height),
    .threshold       (lite_threshold),
    .origin          (lite_origin),
    .step_u          (lite_step_u),
    .step_v          (lite_step_v),
    .step_d          (lite_step_d),
    .volume_addr     (lite_volume_addr),
    .region_min_addr (lite_region_min_addr),
    .region_max_addr (lite_region_max_addr),
    .table_entries   (lite_table)
  );

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  logic [3*9-1:0]           volume_dim;
  logic [9:0]               image_width;
  logic [9:0]               image_height;
  logic [3*24-1:0]          origin;
  logic [3*STEP_W-1:0]      step_u;
  logic [3*STEP_W-1:0]      step_v;
  logic [3*STEP_W-1:0]      step_d;
  logic [39:0]              volume_addr;
  logic [39:0]              region_min_addr;
  logic [39:0]              region_max_addr;
  logic [TABLE_ENTRIES-1:0] zero_mask;
  logic [2:0]               step_pos;
  logic [2:0]               step_neg;

  logic [COLUMNS-1:0]       frame_valid;
  logic [3*BUS_W-1:0]       frame_image;
  logic [COLUMNS-1:0]       frame_taken;
  logic                     frame_start;
  logic                     frame_go;

  logic                     error_pulse;
  logic                     desc_sent;
  logic                     last_accepted;
  logic                     pixels_done;
  logic                     scheduler_idle;
  logic                     brick_path_idle;
  logic [COLUMNS-1:0]       streamer_idle;
  logic                     collectors_empty;

  vre_frame_control u_frame_control (
    .clk                  (clk),
    .rst                  (unit_rst[0]),
    .start_req            (start_req),
    .start_ack            (start_ack),
    .done_req             (done_req),
    .done_ack             (done_ack),
    .error_req            (error_req),
    .error_ack            (error_ack),
    .core_busy            (core_busy),
    .frame_cycles         (frame_cycles),
    .lite_volume_dim      (lite_volume_dim),
    .lite_image_width     (lite_image_width),
    .lite_image_height    (lite_image_height),
    .lite_threshold       (lite_threshold),
    .lite_origin          (lite_origin),
    .lite_step_u          (lite_step_u),
    .lite_step_v          (lite_step_v),
    .lite_step_d          (lite_step_d),
    .lite_volume_addr     (lite_volume_addr),
    .lite_region_min_addr (lite_region_min_addr),
    .lite_region_max_addr (lite_region_max_addr),
    .lite_table           (lite_table),
    .volume_dim           (volume_dim),
    .image_width          (image_width),
    .image_height         (image_height),
    .origin               (origin),
    .step_u               (step_u),
    .step_v               (step_v),
    .step_d               (step_d),
    .volume_addr          (volume_addr),
    .region_min_addr      (region_min_addr),
    .region_max_addr      (region_max_addr),
    .zero_mask            (zero_mask),
    .step_pos             (step_pos),
    .step_neg             (step_neg),
    .frame_valid          (frame_valid),
    .frame_image          (frame_image),
    .frame_taken          (frame_taken),
    .frame_start          (frame_start),
    .frame_go             (frame_go),
    .error_pulse          (error_pulse),
    .desc_sent            (desc_sent),
    .last_accepted        (last_accepted),
    .pixels_done          (pixels_done),
    .scheduler_idle       (scheduler_idle),
    .brick_path_idle      (brick_path_idle),
    .streamer_idle        (streamer_idle),
    .collectors_empty     (collectors_empty)
  );

  // ---------------------------------------------------------------------------
  // Ray scheduler
  // ---------------------------------------------------------------------------

  logic [COLUMNS-1:0]       pix_valid;
  logic [COLUMNS*PIX_DATA_W-1:0] pix_data;
  logic [COLUMNS*ROW_W-1:0] pix_row;

  logic [COLUMNS-1:0]       desc_valid;
  logic [ROW_W-1:0]         desc_row;
  logic [TAG_W-1:0]         desc_tag;
  logic [3*BUS_W-1:0]       desc_image;
  logic [COLUMNS-1:0]       desc_taken;

  vre_ray_scheduler #(
    .TILE_ROWS (TILE_ROWS)
  ) u_ray_scheduler (
    .clk          (clk),
    .rst          (unit_rst[1]),
    .frame_go     (frame_go),
    .origin       (origin),
    .step_u       (step_u),
    .step_v       (step_v),
    .step_d       (step_d),
    .volume_dim   (volume_dim),
    .image_width  (image_width),
    .image_height (image_height),
    .pixel_valid  (pix_valid),
    .pixel_row    (pix_row),
    .desc_valid   (desc_valid),
    .desc_row     (desc_row),
    .desc_tag     (desc_tag),
    .desc_image   (desc_image),
    .desc_taken   (desc_taken),
    .desc_sent    (desc_sent),
    .idle         (scheduler_idle)
  );

  // ---------------------------------------------------------------------------
  // Brick path
  // ---------------------------------------------------------------------------

  logic [COLUMNS-1:0]            req_valid;
  logic [COLUMNS*BRICK_ID_W-1:0] req_brick;
  logic [COLUMNS*ROW_W-1:0]      req_row;

  logic                          region_ready;
  logic                          deliver_valid;
  logic [BRICK_ID_W-1:0]         deliver_brick;
  logic                          deliver_empty;
  logic [BRICK_IMAGE_W-1:0]      deliver_image;
  logic [COLUMNS*MASK_W-1:0]     deliver_dest;
  logic                          deliver_ready;
  logic [COLUMNS-1:0]            brick_ready;

  vre_brick_path #(
    .TILE_ROWS (TILE_ROWS)
  ) u_brick_path (
    .clk             (clk),
    .rst             (unit_rst[8:2]),
    .frame_start     (frame_start),
    .volume_addr     (volume_addr),
    .region_min_addr (region_min_addr),
    .region_max_addr (region_max_addr),
    .dim_x           (volume_dim[0 +: 9]),
    .dim_y           (volume_dim[9 +: 9]),
    .dim_z           (volume_dim[18 +: 9]),
    .zero_mask       (zero_mask),
    .step_pos        (step_pos),
    .step_neg        (step_neg),
    .region_ready    (region_ready),
    .idle            (brick_path_idle),
    .error_pulse     (error_pulse),
    .req_valid       (req_valid),
    .req_brick       (req_brick),
    .req_row         (req_row),
    .deliver_valid   (deliver_valid),
    .deliver_brick   (deliver_brick),
    .deliver_empty   (deliver_empty),
    .deliver_image   (deliver_image),
    .deliver_dest    (deliver_dest),
    .deliver_ready   (deliver_ready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (arvalid_q),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready)
  );

  // Requests that arrive before the region tables are loaded wait in the
  // brick path, so region_ready has no reader here.
  logic unused_region_ready;

  assign unused_region_ready = region_ready;

  // A delivery waits until every column it addresses can take it.
  always_comb begin
    deliver_ready = 1'b1;
    for (int column = 0; column < COLUMNS; column++) begin
      if (deliver_dest[column*MASK_W +: MASK_W] != '0 && !brick_ready[column]) begin
        deliver_ready = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Columns
  // ---------------------------------------------------------------------------

  logic [COLUMNS-1:0] stop;

  // Bus and return signals between rows. Index 0 is the top's own side,
  // index TILE_ROWS the north channel.
  logic                  bus_valid [COLUMNS][TILE_ROWS+1];
  logic [KIND_W-1:0]     bus_kind  [COLUMNS][TILE_ROWS+1];
  logic [MASK_W-1:0]     bus_mask  [COLUMNS][TILE_ROWS+1];
  logic [INDEX_W-1:0]    bus_index [COLUMNS][TILE_ROWS+1];
  logic [TAG_W-1:0]      bus_tag   [COLUMNS][TILE_ROWS+1];
  logic [BUS_W-1:0]      bus_data  [COLUMNS][TILE_ROWS+1];
  logic                  bus_stop  [COLUMNS][TILE_ROWS+1];
  logic                  bus_reset [COLUMNS][TILE_ROWS+1];

  logic                  ret_req_valid [COLUMNS][TILE_ROWS+1];
  logic [BRICK_ID_W-1:0] ret_req_brick [COLUMNS][TILE_ROWS+1];
  logic [ROW_W-1:0]      ret_req_row   [COLUMNS][TILE_ROWS+1];
  logic                  ret_pix_valid [COLUMNS][TILE_ROWS+1];
  logic [PIX_DATA_W-1:0] ret_pix_data  [COLUMNS][TILE_ROWS+1];
  logic [ROW_W-1:0]      ret_pix_row   [COLUMNS][TILE_ROWS+1];

  logic [SCAN_TILE-1:0]  scan_data [COLUMNS][TILE_ROWS+1];
  logic                  scan_enable [COLUMNS][TILE_ROWS+1];
  logic                  scan_test [COLUMNS][TILE_ROWS+1];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column

    // Streamer
    vre_column_streamer u_streamer (
      .clk         (clk),
      .rst         (unit_rst[9 + column]),
      .stop_in     (stop[column]),
      .frame_valid (frame_valid[column]),
      .frame_image (frame_image),
      .frame_taken (frame_taken[column]),
      .desc_valid  (desc_valid[column]),
      .desc_row    (desc_row),
      .desc_tag    (desc_tag),
      .desc_image  (desc_image),
      .desc_taken  (desc_taken[column]),
      .brick_ready (brick_ready[column]),
      .brick_valid (deliver_valid && deliver_ready && (deliver_dest[column*MASK_W +: MASK_W] != '0)),
      .brick_mask  (deliver_dest[column*MASK_W +: MASK_W]),
      .brick_id    (deliver_brick),
      .brick_empty (deliver_empty),
      .brick_image (deliver_image),
      .idle        (streamer_idle[column]),
      .bus_valid   (bus_valid[column][0]),
      .bus_kind    (bus_kind[column][0]),
      .bus_mask    (bus_mask[column][0]),
      .bus_index   (bus_index[column][0]),
      .bus_tag     (bus_tag[column][0]),
      .bus_data    (bus_data[column][0]),
      .bus_stop    (bus_stop[column][0]),
      .bus_reset   (bus_reset[column][0])
    );

    // Collector
    vre_return_collector u_collector (
      .clk           (clk),
      .rst           (unit_rst[9 + COLUMNS + column]),
      .ret_req_valid (ret_req_valid[column][0]),
      .ret_req_brick (ret_req_brick[column][0]),
      .ret_req_row   (ret_req_row[column][0]),
      .ret_pix_valid (ret_pix_valid[column][0]),
      .ret_pix_data  (ret_pix_data[column][0]),
      .ret_pix_row   (ret_pix_row[column][0]),
      .req_valid     (req_valid[column]),
      .req_brick     (req_brick[column*BRICK_ID_W +: BRICK_ID_W]),
      .req_row       (req_row[column*ROW_W +: ROW_W]),
      .pix_valid     (pix_valid[column]),
      .pix_data      (pix_data[column*PIX_DATA_W +: PIX_DATA_W]),
      .pix_row       (pix_row[column*ROW_W +: ROW_W])
    );

    // Scan enters row 0 and runs north
    assign scan_data[column][0]   = scan_in[column*SCAN_TILE +: SCAN_TILE];
    assign scan_enable[column][0] = scan_en;
    assign scan_test[column][0]   = test_mode;

    // North channel ties
    assign ret_req_valid[column][TILE_ROWS] = 1'b0;
    assign ret_req_brick[column][TILE_ROWS] = '0;
    assign ret_req_row[column][TILE_ROWS]   = '0;
    assign ret_pix_valid[column][TILE_ROWS] = 1'b0;
    assign ret_pix_data[column][TILE_ROWS]  = '0;
    assign ret_pix_row[column][TILE_ROWS]   = '0;

    // Tiles
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      vre_tile u_tile (
        .clk               (clk),
        .bus_in_valid      (bus_valid[column][row]),
        .bus_in_kind       (bus_kind[column][row]),
        .bus_in_mask       (bus_mask[column][row]),
        .bus_in_index      (bus_index[column][row]),
        .bus_in_tag        (bus_tag[column][row]),
        .bus_in_data       (bus_data[column][row]),
        .bus_in_stop       (bus_stop[column][row]),
        .bus_in_reset      (bus_reset[column][row]),
        .bus_out_valid     (bus_valid[column][row+1]),
        .bus_out_kind      (bus_kind[column][row+1]),
        .bus_out_mask      (bus_mask[column][row+1]),
        .bus_out_index     (bus_index[column][row+1]),
        .bus_out_tag       (bus_tag[column][row+1]),
        .bus_out_data      (bus_data[column][row+1]),
        .bus_out_stop      (bus_stop[column][row+1]),
        .bus_out_reset     (bus_reset[column][row+1]),
        .ret_in_req_valid  (ret_req_valid[column][row+1]),
        .ret_in_req_brick  (ret_req_brick[column][row+1]),
        .ret_in_req_row    (ret_req_row[column][row+1]),
        .ret_in_pix_valid  (ret_pix_valid[column][row+1]),
        .ret_in_pix_data   (ret_pix_data[column][row+1]),
        .ret_in_pix_row    (ret_pix_row[column][row+1]),
        .ret_out_req_valid (ret_req_valid[column][row]),
        .ret_out_req_brick (ret_req_brick[column][row]),
        .ret_out_req_row   (ret_req_row[column][row]),
        .ret_out_pix_valid (ret_pix_valid[column][row]),
        .ret_out_pix_data  (ret_pix_data[column][row]),
        .ret_out_pix_row   (ret_pix_row[column][row]),
        .scan_in_data      (scan_data[column][row]),
        .scan_in_en        (scan_enable[column][row]),
        .scan_in_test      (scan_test[column][row]),
        .scan_out_data     (scan_data[column][row+1]),
        .scan_out_en       (scan_enable[column][row+1]),
        .scan_out_test     (scan_test[column][row+1])
      );
    end
  end

  assign collectors_empty = (req_valid == '0);

  // ---------------------------------------------------------------------------
  // Stream output
  // ---------------------------------------------------------------------------

  vre_stream_output #(
    .TILE_ROWS (TILE_ROWS)
  ) u_stream_output (
    .clk               (clk),
    .rst               (unit_rst[RESETS-1]),
    .frame_begin       (frame_start),
    .image_width       (image_width),
    .image_height      (image_height),
    .pixel_valid       (pix_valid),
    .pixel_data        (pix_data),
    .stop              (stop),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (tvalid_q),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .last_accepted     (last_accepted),
    .frame_pixels_done (pixels_done)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement. Until then the outputs are tied,
  // and the top's own chain inputs are left open.
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^scan_in[SCAN_TOP-1:COLUMNS*SCAN_TILE];

endmodule
