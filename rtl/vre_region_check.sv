// -----------------------------------------------------------------------------
// vre_region_check.sv  Empty-brick test against the region tables
// -----------------------------------------------------------------------------

module vre_region_check (
  input  logic         clk,
  input  logic         rst,
  input  logic [16:0]  zero_mask,

  input  logic         pick_valid,
  input  logic [5:0]   pick_entry,
  input  logic [17:0]  pick_brick,
  output logic         pick_take,

  output logic         check_valid,
  output logic [5:0]   check_entry,
  output logic         check_empty,

  output logic         lookup_valid,
  output logic [5:0]   lookup_entry,
  output logic [17:0]  lookup_brick,
  input  logic         lookup_pop,

  input  logic         load_we,
  input  logic         load_table,
  input  logic [7:0]   load_addr,
  input  logic [127:0] load_wdata,

  output logic         busy
);

  localparam int LOOKUP_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Region SRAMs
  // ---------------------------------------------------------------------------

  logic         min_ce;
  logic         max_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] min_rdata;
  logic [127:0] max_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      min_ce  <= 1'b0;
      max_ce  <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      min_ce  <= load_we ? !load_table : pick_take;
      max_ce  <= load_we ? load_table : pick_take;
      sram_we <= load_we;
    end
    sram_addr  <= load_we ? load_addr : {pick_brick[17:14], pick_brick[11:8]};
    sram_wdata <= load_wdata;
  end

  vre_sram_256x128 u_region_min (
    .clk   (clk),
    .ce    (min_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (min_rdata)
  );

  vre_sram_256x128 u_region_max (
    .clk   (clk),
    .ce    (max_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (max_rdata)
  );

  // ---------------------------------------------------------------------------
  // Check pipeline
  // ---------------------------------------------------------------------------

  logic [3:0]  stage_valid;
  logic [5:0]  stage_entry [4];
  logic [17:0] stage_brick [4];
  logic [3:0]  region_min;
  logic [7:0]  region_max;
  logic [3:0]  min_slot;
  logic [3:0]  max_slot;
  logic        stage_empty;
  logic [2:0]  lookup_count;
  logic [2:0]  in_flight;
  logic        empty_now;

  always_comb begin
    in_flight = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]);
    pick_take = pick_valid && !load_we && 4'(in_flight) + 4'(lookup_count) < 4'(LOOKUP_DEPTH);
  end

  // Range of table entries that the region's values can reach
  always_comb begin
    logic [3:0] low;
    logic [4:0] high;
    low  = region_min;
    high = {1'b0, region_max[7:4]} + 5'(region_max[3:0] != 4'd0);
    empty_now = 1'b1;
    for (int i = 0; i < 17; i++)
      if (5'(i) >= {1'b0, low} && 5'(i) <= high && !zero_mask[i])
        empty_now = 1'b0;
  end

  // Each table's read select has a register of its own beside the SRAM
  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[2:0], pick_take};
    stage_entry[0] <= pick_entry;
    stage_brick[0] <= pick_brick;
    for (int s = 1; s < 4; s++) begin
      stage_entry[s] <= stage_entry[s-1];
      stage_brick[s] <= stage_brick[s-1];
    end
    min_slot    <= stage_brick[0][5:2];
    max_slot    <= stage_brick[0][5:2];
    region_min  <= min_rdata[8 * min_slot + 4 +: 4];
    region_max  <= max_rdata[8 * max_slot +: 8];
    stage_empty <= empty_now;
  end

  assign check_valid = stage_valid[3];
  assign check_entry = stage_entry[3];
  assign check_empty = stage_empty;

  // ---------------------------------------------------------------------------
  // Lookup queue
  // ---------------------------------------------------------------------------

  logic [5:0]  queue_entry [LOOKUP_DEPTH];
  logic [17:0] queue_brick [LOOKUP_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        queue_push;
  logic [2:0]  lookup_count_next;
  logic [3:0]  stage_valid_next;

  assign queue_push = stage_valid[3] && !stage_empty;

  always_comb begin
    lookup_count_next = lookup_count + 3'(queue_push) - 3'(lookup_pop);
    stage_valid_next  = {stage_valid[2:0], pick_take};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write  <= '0;
      queue_read   <= '0;
      lookup_count <= '0;
      lookup_valid <= 1'b0;
      busy         <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (lookup_pop)
        queue_read <= queue_read + 2'd1;
      lookup_count <= lookup_count_next;
      lookup_valid <= lookup_count_next != 3'd0;
      busy         <= |stage_valid_next || lookup_count_next != 3'd0;
    end
    if (queue_push) begin
      queue_entry[queue_write] <= stage_entry[3];
      queue_brick[queue_write] <= stage_brick[3];
    end
  end

  // The queue head is held in registers that feed the lookup outputs
  // directly. An entry pushed into the head slot is taken from the last
  // check stage in the same cycle. Both candidates come from registers, and
  // the pop, which arrives late from the cache, only selects between them.
  logic [5:0]  kept_entry;
  logic [17:0] kept_brick;
  logic [5:0]  following_entry;
  logic [17:0] following_brick;

  always_comb begin
    if (queue_push && queue_write == queue_read) begin
      kept_entry = stage_entry[3];
      kept_brick = stage_brick[3];
    end else begin
      kept_entry = lookup_entry;
      kept_brick = lookup_brick;
    end
    if (queue_push && queue_write == queue_read + 2'd1) begin
      following_entry = stage_entry[3];
      following_brick = stage_brick[3];
    end else begin
      following_entry = queue_entry[queue_read + 2'd1];
      following_brick = queue_brick[queue_read + 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_entry <= '0;
      lookup_brick <= '0;
    end else begin
      lookup_entry <= lookup_pop ? following_entry : kept_entry;
      lookup_brick <= lookup_pop ? following_brick : kept_brick;
    end
  end

endmodule
