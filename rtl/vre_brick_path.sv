// -----------------------------------------------------------------------------
// vre_brick_path.sv  Brick requests, cache, DRAM reads and assembly
// -----------------------------------------------------------------------------

module vre_brick_path #(
  parameter int TILE_ROWS = 4
) (
  input  logic              clk,
  // One copy of the core reset for each unit
  input  logic [6:0]        rst,
  input  logic              frame_start,
  // Addresses are 128-byte aligned and bits [6:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]       volume_addr,
  input  logic [39:0]       region_min_addr,
  input  logic [39:0]       region_max_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]        dim_x,
  input  logic [8:0]        dim_y,
  input  logic [8:0]        dim_z,
  input  logic [16:0]       zero_mask,
  input  logic [2:0]        step_pos,
  input  logic [2:0]        step_neg,
  output logic              region_ready,
  output logic              idle,
  output logic              error_pulse,

  input  logic [2:0]        req_valid,
  input  logic [3*18-1:0]   req_brick,
  input  logic [3*2-1:0]    req_row,

  output logic              deliver_valid,
  output logic [17:0]       deliver_brick,
  output logic              deliver_empty,
  output logic [999:0]      deliver_image,
  output logic [3*4-1:0]    deliver_dest,
  input  logic              deliver_ready,

  output logic [39:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready
);

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  logic        pick_valid;
  logic [5:0]  pick_entry;
  logic [17:0] pick_brick;
  logic        pick_take;
  logic        check_valid;
  logic [5:0]  check_entry;
  logic        check_empty;
  logic        empty_valid;
  logic [5:0]  empty_entry;
  logic [17:0] empty_brick;
  logic [11:0] empty_dest;
  logic        empty_take;
  logic        close_valid;
  logic [5:0]  close_entry;
  logic [5:0]  read_entry;
  logic [11:0] read_dest;
  logic        free_valid;
  logic [5:0]  free_entry;
  logic        queue_busy;

  vre_request_queue #(
    .TILE_ROWS (TILE_ROWS)
  ) u_request_queue (
    .clk          (clk),
    .rst          (rst[0]),
    .step_pos     (step_pos),
    .step_neg     (step_neg),
    .region_ready (region_ready),
    .req_valid    (req_valid),
    .req_brick    (req_brick),
    .req_row      (req_row),
    .pick_valid   (pick_valid),
    .pick_entry   (pick_entry),
    .pick_brick   (pick_brick),
    .pick_take    (pick_take),
    .check_valid  (check_valid),
    .check_entry  (check_entry),
    .check_empty  (check_empty),
    .empty_valid  (empty_valid),
    .empty_entry  (empty_entry),
    .empty_brick  (empty_brick),
    .empty_dest   (empty_dest),
    .empty_take   (empty_take),
    .close_valid  (close_valid),
    .close_entry  (close_entry),
    .read_entry   (read_entry),
    .read_dest    (read_dest),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .busy         (queue_busy)
  );

  // ---------------------------------------------------------------------------
  // Region tables
  // ---------------------------------------------------------------------------

  logic         lookup_valid;
  logic [5:0]   lookup_entry;
  logic [17:0]  lookup_brick;
  logic         lookup_pop;
  logic         load_we;
  logic         load_table;
  logic [7:0]   load_addr;
  logic [127:0] load_wdata;
  logic         check_busy;
  logic         loading;
  logic         region_request_valid;
  logic [5:0]   region_request_index;
  logic         region_request_take;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_error;

  vre_region_check u_region_check (
    .clk          (clk),
    .rst          (rst[1]),
    .zero_mask    (zero_mask),
    .pick_valid   (pick_valid),
    .pick_entry   (pick_entry),
    .pick_brick   (pick_brick),
    .pick_take    (pick_take),
    .check_valid  (check_valid),
    .check_entry  (check_entry),
    .check_empty  (check_empty),
    .lookup_valid (lookup_valid),
    .lookup_entry (lookup_entry),
    .lookup_brick (lookup_brick),
    .lookup_pop   (lookup_pop),
    .load_we      (load_we),
    .load_table   (load_table),
    .load_addr    (load_addr),
    .load_wdata   (load_wdata),
    .busy         (check_busy)
  );

  vre_region_loader u_region_loader (
    .clk           (clk),
    .rst           (rst[2]),
    .frame_start   (frame_start),
    .request_valid (region_request_valid),
    .request_index (region_request_index),
    .request_take  (region_request_take),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_error    (beat_error),
    .load_we       (load_we),
    .load_table    (load_table),
    .load_addr     (load_addr),
    .load_wdata    (load_wdata),
    .loading       (loading),
    .region_ready  (region_ready)
  );

  // ---------------------------------------------------------------------------
  // Lookup issue and tag store
  // ---------------------------------------------------------------------------

  logic            stall;
  logic            confirm;
  logic            job_valid;
  logic            job_demand;
  logic [5:0]      job_entry;
  logic [17:0]     job_brick;
  logic [7:0]      job_needed;
  logic [7:0]      job_py1;
  logic [8*13-1:0] job_tag;
  logic [8*13-1:0] job_tag_copy;
  logic [7:0]      job_depth;
  logic            prefetch_busy;

  vre_prefetch u_prefetch (
    .clk          (clk),
    .rst          (rst[3]),
    .step_pos     (step_pos),
    .step_neg     (step_neg),
    .dim_x        (dim_x),
    .dim_y        (dim_y),
    .dim_z        (dim_z),
    .lookup_valid (lookup_valid),
    .lookup_entry (lookup_entry),
    .lookup_brick (lookup_brick),
    .lookup_pop   (lookup_pop),
    .stall        (stall),
    .confirm      (confirm),
    .job_valid    (job_valid),
    .job_demand   (job_demand),
    .job_entry    (job_entry),
    .job_brick    (job_brick),
    .job_needed   (job_needed),
    .job_py1      (job_py1),
    .job_tag      (job_tag),
    .job_tag_copy (job_tag_copy),
    .job_depth    (job_depth),
    .busy         (prefetch_busy)
  );

  logic            slots_full;
  logic            slot_valid;
  logic [5:0]      slot_entry;
  logic [17:0]     slot_brick;
  logic [7:0]      slot_depth;
  logic [7:0]      slot_needed;
  logic [7:0]      slot_py1;
  logic [8*4-1:0]  slot_way;
  logic [7:0]      slot_missing;
  logic [7:0]      demand_push;
  logic [7:0]      prefetch_push;
  logic [8*17-1:0] push_pair;
  logic [8*4-1:0]  push_way;
  logic [7:0]      demand_full;
  logic [7:0]      prefetch_full;
  logic            fill_next;
  logic [7:0]      fill_next_word;
  logic [1023:0]   fill_data;
  logic            fill_done;
  logic [7:0]      fill_done_word;
  logic            release_valid;
  logic [7:0]      release_word;
  logic            cache_busy;

  vre_brick_cache u_brick_cache (
    .clk           (clk),
    .rst           (rst[4]),
    .frame_start   (frame_start),
    .job_valid     (job_valid),
    .job_demand    (job_demand),
    .job_entry     (job_entry),
    .job_brick     (job_brick),
    .job_needed    (job_needed),
    .job_py1       (job_py1),
    .job_tag       (job_tag),
    .job_tag_copy  (job_tag_copy),
    .job_depth     (job_depth),
    .stall         (stall),
    .confirm       (confirm),
    .slots_full    (slots_full),
    .slot_valid    (slot_valid),
    .slot_entry    (slot_entry),
    .slot_brick    (slot_brick),
    .slot_depth    (slot_depth),
    .slot_needed   (slot_needed),
    .slot_py1      (slot_py1),
    .slot_way      (slot_way),
    .slot_missing  (slot_missing),
    .demand_push   (demand_push),
    .prefetch_push (prefetch_push),
    .push_pair     (push_pair),
    .push_way      (push_way),
    .demand_full   (demand_full),
    .prefetch_full (prefetch_full),
    .fill_done     (fill_done),
    .fill_word     (fill_done_word),
    .release_valid (release_valid),
    .release_word  (release_word),
    .busy          (cache_busy)
  );

  // ---------------------------------------------------------------------------
  // DRAM reads
  // ---------------------------------------------------------------------------

  logic read_busy;

  vre_read_master u_read_master (
    .clk                  (clk),
    .rst                  (rst[5]),
    .volume_addr          (volume_addr[39:7]),
    .region_min_addr      (region_min_addr[39:7]),
    .region_max_addr      (region_max_addr[39:7]),
    .dim_x                (dim_x),
    .dim_y                (dim_y),
    .loading              (loading),
    .region_request_valid (region_request_valid),
    .region_request_index (region_request_index),
    .region_request_take  (region_request_take),
    .demand_push          (demand_push),
    .prefetch_push        (prefetch_push),
    .push_pair            (push_pair),
    .push_way             (push_way),
    .demand_full          (demand_full),
    .prefetch_full        (prefetch_full),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .beat_error           (beat_error),
    .fill_next            (fill_next),
    .fill_next_word       (fill_next_word),
    .fill_data            (fill_data),
    .fill_done            (fill_done),
    .fill_done_word       (fill_done_word),
    .error_pulse          (error_pulse),
    .busy                 (read_busy),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready)
  );

  // ---------------------------------------------------------------------------
  // Brick cache SRAMs, one per parity class
  // ---------------------------------------------------------------------------

  logic          sram_ce;
  logic          sram_we;
  logic [7:0]    sram_addr;
  logic [1023:0] sram_rdata;

  for (genvar c = 0; c < 8; c++) begin : g_class
    vre_sram_256x128 u_class (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (fill_data[128*c +: 128]),
      .rdata (sram_rdata[128*c +: 128])
    );
  end

  // ---------------------------------------------------------------------------
  // Assembly and delivery
  // ---------------------------------------------------------------------------

  logic assembler_busy;

  vre_apron_assembler u_apron_assembler (
    .clk            (clk),
    .rst            (rst[6]),
    .dim_x          (dim_x),
    .dim_y          (dim_y),
    .dim_z          (dim_z),
    .slot_valid     (slot_valid),
    .slot_entry     (slot_entry),
    .slot_brick     (slot_brick),
    .slot_depth     (slot_depth),
    .slot_needed    (slot_needed),
    .slot_py1       (slot_py1),
    .slot_way       (slot_way),
    .slot_missing   (slot_missing),
    .slots_full     (slots_full),
    .fill_next      (fill_next),
    .fill_next_word (fill_next_word),
    .fill_done      (fill_done),
    .fill_done_word (fill_done_word),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_rdata     (sram_rdata),
    .release_valid  (release_valid),
    .release_word   (release_word),
    .close_valid    (close_valid),
    .close_entry    (close_entry),
    .empty_valid    (empty_valid),
    .empty_entry    (empty_entry),
    .empty_brick    (empty_brick),
    .empty_dest     (empty_dest),
    .empty_take     (empty_take),
    .read_entry     (read_entry),
    .read_dest      (read_dest),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .deliver_valid  (deliver_valid),
    .deliver_brick  (deliver_brick),
    .deliver_empty  (deliver_empty),
    .deliver_image  (deliver_image),
    .deliver_dest   (deliver_dest),
    .deliver_ready  (deliver_ready),
    .busy           (assembler_busy)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign idle = !(queue_busy || check_busy || loading || prefetch_busy || cache_busy || read_busy || assembler_busy);

endmodule
