// -----------------------------------------------------------------------------
// vre_tile.sv  Ray-casting tile of the array
// -----------------------------------------------------------------------------

module vre_tile
  import vre_pkg::*;
(
  input  logic                  clk,

  input  logic                  bus_in_valid,
  input  logic [KIND_W-1:0]     bus_in_kind,
  input  logic [MASK_W-1:0]     bus_in_mask,
  input  logic [INDEX_W-1:0]    bus_in_index,
  input  logic [TAG_W-1:0]      bus_in_tag,
  input  logic [BUS_W-1:0]      bus_in_data,
  input  logic                  bus_in_stop,
  input  logic                  bus_in_reset,

  output logic                  bus_out_valid,
  output logic [KIND_W-1:0]     bus_out_kind,
  output logic [MASK_W-1:0]     bus_out_mask,
  output logic [INDEX_W-1:0]    bus_out_index,
  output logic [TAG_W-1:0]      bus_out_tag,
  output logic [BUS_W-1:0]      bus_out_data,
  output logic                  bus_out_stop,
  output logic                  bus_out_reset,

  input  logic                  ret_in_req_valid,
  input  logic [BRICK_ID_W-1:0] ret_in_req_brick,
  input  logic [ROW_W-1:0]      ret_in_req_row,
  input  logic                  ret_in_pix_valid,
  input  logic [PIX_DATA_W-1:0] ret_in_pix_data,
  input  logic [ROW_W-1:0]      ret_in_pix_row,

  output logic                  ret_out_req_valid,
  output logic [BRICK_ID_W-1:0] ret_out_req_brick,
  output logic [ROW_W-1:0]      ret_out_req_row,
  output logic                  ret_out_pix_valid,
  output logic [PIX_DATA_W-1:0] ret_out_pix_data,
  output logic [ROW_W-1:0]      ret_out_pix_row,

  input  logic [SCAN_TILE-1:0]  scan_in_data,
  input  logic                  scan_in_en,
  input  logic                  scan_in_test,
  output logic [SCAN_TILE-1:0]  scan_out_data,
  output logic                  scan_out_en,
  output logic                  scan_out_test
);

  // ---------------------------------------------------------------------------
  // Scan feedthroughs
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement, so the data outputs are tied
  // here and the scan inputs are left for the stitching to connect.
  assign scan_out_data = '0;
  assign scan_out_en   = scan_in_en;
  assign scan_out_test = scan_in_test;

  logic unused_scan;

  assign unused_scan = ^scan_in_data;

  // ---------------------------------------------------------------------------
  // Bus stage
  // ---------------------------------------------------------------------------

  logic                  rst;
  logic                  message_valid;
  logic [KIND_W-1:0]     message_kind;
  logic [INDEX_W-1:0]    message_index;
  logic [TAG_W-1:0]      message_tag;
  logic [BUS_W-1:0]      message_data;
  logic                  frame_clear;

  logic                  request_valid;
  logic [BRICK_ID_W-1:0] request_brick;
  logic                  request_sent;
  logic                  request_pending;
  logic                  pixel_valid;
  logic [PIX_DATA_W-1:0] pixel_data;
  logic                  pixel_sent;

  vre_tile_bus u_bus (
    .clk               (clk),
    .bus_in_valid      (bus_in_valid),
    .bus_in_kind       (bus_in_kind),
    .bus_in_mask       (bus_in_mask),
    .bus_in_index      (bus_in_index),
    .bus_in_tag        (bus_in_tag),
    .bus_in_data       (bus_in_data),
    .bus_in_stop       (bus_in_stop),
    .bus_in_reset      (bus_in_reset),
    .bus_out_valid     (bus_out_valid),
    .bus_out_kind      (bus_out_kind),
    .bus_out_mask      (bus_out_mask),
    .bus_out_index     (bus_out_index),
    .bus_out_tag       (bus_out_tag),
    .bus_out_data      (bus_out_data),
    .bus_out_stop      (bus_out_stop),
    .bus_out_reset     (bus_out_reset),
    .ret_in_req_valid  (ret_in_req_valid),
    .ret_in_req_brick  (ret_in_req_brick),
    .ret_in_req_row    (ret_in_req_row),
    .ret_in_pix_valid  (ret_in_pix_valid),
    .ret_in_pix_data   (ret_in_pix_data),
    .ret_in_pix_row    (ret_in_pix_row),
    .ret_out_req_valid (ret_out_req_valid),
    .ret_out_req_brick (ret_out_req_brick),
    .ret_out_req_row   (ret_out_req_row),
    .ret_out_pix_valid (ret_out_pix_valid),
    .ret_out_pix_data  (ret_out_pix_data),
    .ret_out_pix_row   (ret_out_pix_row),
    .rst               (rst),
    .message_valid     (message_valid),
    .message_kind      (message_kind),
    .message_index     (message_index),
    .message_tag       (message_tag),
    .message_data      (message_data),
    .request_valid     (request_valid),
    .request_brick     (request_brick),
    .request_sent      (request_sent),
    .pixel_valid       (pixel_valid),
    .pixel_data        (pixel_data),
    .pixel_sent        (pixel_sent)
  );

  assign frame_clear = message_valid & (message_kind == KIND_FRAME);

  // ---------------------------------------------------------------------------
  // Ray state
  // ---------------------------------------------------------------------------

  logic [BRICK_SLOTS-1:0]                 slot_valid;
  logic [BRICK_SLOTS-1:0]                 slot_arrived;
  logic [BRICK_SLOTS-1:0]                 slot_empty;
  logic [BRICK_SLOTS-1:0][BRICK_ID_W-1:0] slot_brick;

  logic                                   terminate_valid;
  logic [2:0]                             terminate_ray;
  logic                                   packet_start;
  logic [RAYS-1:0]                        ray_active;
  logic [RAYS-1:0][BRICK_ID_W-1:0]        ray_brick;
  logic [RAYS-1:0]                        ray_ahead_valid;
  logic [RAYS-1:0][BRICK_ID_W-1:0]        ray_ahead;
  logic [RAYS-1:0]                        rays_nearly_opaque;
  logic [2:0]                             step_positive;
  logic [2:0]                             step_negative;

  logic                                   sample_valid;
  logic [2:0]                             sample_ray;
  logic [BRICK_SLOTS-1:0]                 sample_slot;
  logic [2:0][7:0]                        sample_fraction;
  logic [2:0]                             sample_parity;
  logic [2:0][2:0]                        sample_even_select;
  logic [2:0][1:0]                        sample_odd_select;
  logic [RAYS-1:0]                        issue_in_flight;
  logic                                   packet_done;

  vre_tile_rays u_rays (
    .clk                (clk),
    .rst                (rst),
    .message_valid      (message_valid),
    .message_kind       (message_kind),
    .message_index      (message_index),
    .message_data       (message_data),
    .slot_valid         (slot_valid),
    .slot_arrived       (slot_arrived),
    .slot_empty         (slot_empty),
    .slot_brick         (slot_brick),
    .packet_done        (packet_done),
    .terminate_valid    (terminate_valid),
    .terminate_ray      (terminate_ray),
    .packet_start       (packet_start),
    .ray_active         (ray_active),
    .ray_brick          (ray_brick),
    .ray_ahead_valid    (ray_ahead_valid),
    .ray_ahead          (ray_ahead),
    .step_positive      (step_positive),
    .step_negative      (step_negative),
    .sample_valid       (sample_valid),
    .sample_ray         (sample_ray),
    .sample_slot        (sample_slot),
    .sample_fraction    (sample_fraction),
    .sample_parity      (sample_parity),
    .sample_even_select (sample_even_select),
    .sample_odd_select  (sample_odd_select),
    .rays_in_flight     (issue_in_flight)
  );

  // ---------------------------------------------------------------------------
  // Brick buffer
  // ---------------------------------------------------------------------------

  logic                   reserve_valid;
  logic [BRICK_SLOTS-1:0] reserve_slot;
  logic [BRICK_ID_W-1:0]  reserve_brick;
  logic [7:0][7:0]        bank_voxel;

  vre_tile_bricks u_bricks (
    .clk              (clk),
    .rst              (rst),
    .message_valid    (message_valid),
    .message_kind     (message_kind),
    .message_index    (message_index),
    .message_brick    (message_tag[BRICK_ID_W-1:0]),
    .message_data     (message_data),
    .reserve_valid    (reserve_valid),
    .reserve_slot     (reserve_slot),
    .reserve_brick    (reserve_brick),
    .slot_valid       (slot_valid),
    .slot_arrived     (slot_arrived),
    .slot_empty       (slot_empty),
    .slot_brick       (slot_brick),
    .read_slot        (sample_slot),
    .read_even_select (sample_even_select),
    .read_odd_select  (sample_odd_select),
    .bank_voxel       (bank_voxel)
  );

  // ---------------------------------------------------------------------------
  // Request logic
  // ---------------------------------------------------------------------------

  vre_tile_requests u_requests (
    .clk               (clk),
    .rst               (rst),
    .frame_clear       (frame_clear),
    .ray_active        (ray_active),
    .ray_brick         (ray_brick),
    .ray_ahead_valid   (ray_ahead_valid),
    .ray_ahead         (ray_ahead),
    .ray_nearly_opaque (rays_nearly_opaque),
    .step_positive     (step_positive),
    .step_negative     (step_negative),
    .slot_valid        (slot_valid),
    .slot_arrived      (slot_arrived),
    .slot_empty        (slot_empty),
    .slot_brick        (slot_brick),
    .reserve_valid     (reserve_valid),
    .reserve_slot      (reserve_slot),
    .reserve_brick     (reserve_brick),
    .request_pending   (request_pending),
    .request_valid     (request_valid),
    .request_brick     (request_brick),
    .request_sent      (request_sent)
  );

  // ---------------------------------------------------------------------------
  // Sampler
  // ---------------------------------------------------------------------------

  logic            value_valid;
  logic [2:0]      value_ray;
  logic [7:0]      value;
  logic [RAYS-1:0] sampler_in_flight;

  vre_tile_sampler u_sampler (
    .clk             (clk),
    .rst             (rst),
    .frame_clear     (frame_clear),
    .sample_valid    (sample_valid),
    .sample_ray      (sample_ray),
    .sample_fraction (sample_fraction),
    .sample_parity   (sample_parity),
    .bank_voxel      (bank_voxel),
    .value_valid     (value_valid),
    .value_ray       (value_ray),
    .value           (value),
    .rays_in_flight  (sampler_in_flight)
  );

  // ---------------------------------------------------------------------------
  // Classifier
  // ---------------------------------------------------------------------------

  logic            colour_valid;
  logic [2:0]      colour_ray;
  logic [3:0][7:0] colour;
  logic [RAYS-1:0] classifier_in_flight;

  vre_tile_classifier u_classifier (
    .clk            (clk),
    .rst            (rst),
    .message_valid  (message_valid),
    .message_kind   (message_kind),
    .message_index  (message_index),
    .message_data   (message_data),
    .value_valid    (value_valid),
    .value_ray      (value_ray),
    .value          (value),
    .colour_valid   (colour_valid),
    .colour_ray     (colour_ray),
    .colour         (colour),
    .rays_in_flight (classifier_in_flight)
  );

  // ---------------------------------------------------------------------------
  // Compositor
  // ---------------------------------------------------------------------------

  logic [RAYS-1:0][3:0][ACCUM_W-1:0] accumulator;
  logic [RAYS-1:0]                   compositor_in_flight;

  vre_tile_compositor u_compositor (
    .clk                (clk),
    .rst                (rst),
    .message_valid      (message_valid),
    .message_kind       (message_kind),
    .message_index      (message_index),
    .message_threshold  (message_data[91:80]),
    .packet_start       (packet_start),
    .colour_valid       (colour_valid),
    .colour_ray         (colour_ray),
    .colour             (colour),
    .terminate_valid    (terminate_valid),
    .terminate_ray      (terminate_ray),
    .accumulator        (accumulator),
    .rays_in_flight     (compositor_in_flight),
    .rays_nearly_opaque (rays_nearly_opaque)
  );

  // ---------------------------------------------------------------------------
  // Pixel output
  // ---------------------------------------------------------------------------

  logic [RAYS-1:0] rays_in_flight;
  logic            pixels_clear;

  assign rays_in_flight = issue_in_flight | sampler_in_flight | classifier_in_flight | compositor_in_flight;

  vre_tile_pixels u_pixels (
    .clk             (clk),
    .rst             (rst),
    .message_valid   (message_valid),
    .message_kind    (message_kind),
    .message_index   (message_index),
    .message_tag     (message_tag),
    .packet_start    (packet_start),
    .ray_active      (ray_active),
    .rays_in_flight  (rays_in_flight),
    .accumulator     (accumulator),
    .request_pending (request_pending),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_sent      (pixel_sent),
    .pixels_clear    (pixels_clear)
  );

  // The next packet may start once every ray has ended, no sample is left in
  // the pipeline and every pixel has left the tile
  assign packet_done = ~(|ray_active) & ~(|rays_in_flight) & pixels_clear;

endmodule
