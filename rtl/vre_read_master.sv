// -----------------------------------------------------------------------------
// vre_read_master.sv  AXI4 read master for brick pairs and region tables
// -----------------------------------------------------------------------------

module vre_read_master (
  input  logic            clk,
  input  logic            rst,
  input  logic [39:7]     volume_addr,
  input  logic [39:7]     region_min_addr,
  input  logic [39:7]     region_max_addr,
  input  logic [8:0]      dim_x,
  input  logic [8:0]      dim_y,

  input  logic            loading,
  input  logic            region_request_valid,
  input  logic [5:0]      region_request_index,
  output logic            region_request_take,

  input  logic [7:0]      demand_push,
  input  logic [7:0]      prefetch_push,
  input  logic [8*17-1:0] push_pair,
  input  logic [8*4-1:0]  push_way,
  output logic [7:0]      demand_full,
  output logic [7:0]      prefetch_full,

  output logic            beat_valid,
  output logic [255:0]    beat_data,
  output logic            beat_last,
  output logic            beat_error,

  output logic            fill_next,
  output logic [7:0]      fill_next_word,
  output logic [1023:0]   fill_data,
  output logic            fill_done,
  output logic [7:0]      fill_done_word,

  output logic            error_pulse,
  output logic            busy,

  output logic [39:0]     m_axi_araddr,
  output logic [7:0]      m_axi_arlen,
  output logic [2:0]      m_axi_arsize,
  output logic [1:0]      m_axi_arburst,
  output logic            m_axi_arvalid,
  input  logic            m_axi_arready,
  input  logic [255:0]    m_axi_rdata,
  input  logic [1:0]      m_axi_rresp,
  input  logic            m_axi_rlast,
  input  logic            m_axi_rvalid,
  output logic            m_axi_rready
);

  localparam int QUEUE_DEPTH = 2;
  localparam int OUTSTANDING = 16;

  // ---------------------------------------------------------------------------
  // Volume strides
  // ---------------------------------------------------------------------------

  logic [5:0]  pairs_x;
  logic [6:0]  pairs_y;
  logic [11:0] pairs_xy;

  logic [7:0]  pairs_x3;
  logic [13:0] pairs_xy3;
  logic [14:0] pairs_xy5;
  logic [14:0] pairs_xy7;

  // The strides settle three cycles after the shadow copies, long before
  // the first pair read, which waits for the region tables.
  always_ff @(posedge clk) begin
    pairs_x   <= 6'((10'(dim_x) + 10'd7) >> 3);
    pairs_y   <= 7'((10'(dim_y) + 10'd3) >> 2);
    pairs_xy  <= pairs_x * pairs_y;
    pairs_x3  <= 8'(pairs_x) + {1'b0, pairs_x, 1'b0};
    pairs_xy3 <= 14'(pairs_xy) + {1'b0, pairs_xy, 1'b0};
    pairs_xy5 <= 15'(pairs_xy) + {1'b0, pairs_xy, 2'b0};
    pairs_xy7 <= {pairs_xy, 3'b0} - 15'(pairs_xy);
  end

  // ---------------------------------------------------------------------------
  // Miss queues, one demand and one prefetch queue per bank
  // ---------------------------------------------------------------------------

  logic [20:0] demand_mem   [8][QUEUE_DEPTH];
  logic [20:0] prefetch_mem [8][QUEUE_DEPTH];
  logic        demand_write   [8];
  logic        demand_read    [8];
  logic [1:0]  demand_count   [8];
  logic        prefetch_write [8];
  logic        prefetch_read  [8];
  logic [1:0]  prefetch_count [8];
  logic [7:0]  demand_ready;
  logic [7:0]  prefetch_ready;
  logic [7:0]  demand_pop;
  logic [7:0]  prefetch_pop;
  logic        advance;
  logic [7:0]  demand_take;
  logic [7:0]  prefetch_take;

  // The ready and full flags are registers of their own, so that the late
  // push and pop only select between values prepared from the count.
  function automatic logic [3:0] queue_next(input logic [1:0] count, input logic push, input logic pop);
    case ({push, pop})
      2'b10:   return {count + 2'd1, count != 2'd3, count == 2'(QUEUE_DEPTH - 1)};
      2'b01:   return {count - 2'd1, count != 2'd1, count == 2'(QUEUE_DEPTH + 1)};
      default: return {count, count != 2'd0, count == 2'(QUEUE_DEPTH)};
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        demand_write[b]   <= '0;
        demand_read[b]    <= '0;
        demand_count[b]   <= '0;
        demand_ready[b]   <= 1'b0;
        demand_full[b]    <= 1'b0;
        prefetch_write[b] <= '0;
        prefetch_read[b]  <= '0;
        prefetch_count[b] <= '0;
        prefetch_ready[b] <= 1'b0;
        prefetch_full[b]  <= 1'b0;
      end else begin
        if (demand_push[b])
          demand_write[b] <= !demand_write[b];
        if (demand_pop[b])
          demand_read[b] <= !demand_read[b];
        if (advance)
          {demand_count[b], demand_ready[b], demand_full[b]} <= queue_next(demand_count[b], demand_push[b], demand_take[b]);
        else
          {demand_count[b], demand_ready[b], demand_full[b]} <= queue_next(demand_count[b], demand_push[b], 1'b0);
        if (prefetch_push[b])
          prefetch_write[b] <= !prefetch_write[b];
        if (prefetch_pop[b])
          prefetch_read[b] <= !prefetch_read[b];
        if (advance)
          {prefetch_count[b], prefetch_ready[b], prefetch_full[b]} <= queue_next(prefetch_count[b], prefetch_push[b], prefetch_take[b]);
        else
          {prefetch_count[b], prefetch_ready[b], prefetch_full[b]} <= queue_next(prefetch_count[b], prefetch_push[b], 1'b0);
      end
      if (demand_push[b])
        demand_mem[b][demand_write[b]] <= {push_way[4*b +: 4], push_pair[17*b +: 17]};
      if (prefetch_push[b])
        prefetch_mem[b][prefetch_write[b]] <= {push_way[4*b +: 4], push_pair[17*b +: 17]};
    end
  end

  // ---------------------------------------------------------------------------
  // Burst selection
  // ---------------------------------------------------------------------------

  // Region bursts come first while loading, then demand misses, then
  // prefetches, each over the banks in round-robin order. The address
  // pipeline and the AR register stall together while arvalid waits.
  function automatic logic [7:0] rotate_pick(input logic [7:0] ready, input logic [7:0] upper);
    logic [15:0] order;
    logic [15:0] below;
    order = {ready, ready & upper};
    below = order << 1;
    for (int span = 1; span < 16; span = span * 2)
      below = below | (below << span);
    order = order & ~below;
    return order[7:0] | order[15:8];
  endfunction

  function automatic logic [7:0] above(input logic [7:0] one_hot);
    logic [7:0] mask;
    mask = one_hot << 1;
    for (int span = 1; span < 8; span = span * 2)
      mask = mask | (mask << span);
    return mask;
  endfunction

  logic [4:0]  outstanding;
  logic        pick;
  logic        pick_open;
  logic        pick_region;
  logic        pick_demand;
  logic [7:0]  pick_bank;
  logic [7:0]  demand_upper;
  logic [7:0]  prefetch_upper;

  // The address pipeline moves while the AR skid register is empty, so
  // arready, a late input, reaches only the AR and skid registers.
  logic        ar_skid_valid;
  logic [39:0] ar_skid_addr;

  assign advance = !ar_skid_valid;

  always_comb begin
    pick_region = loading && region_request_valid;
    pick_demand = !pick_region && |demand_ready;
    if (pick_demand)
      pick_bank = rotate_pick(demand_ready, demand_upper);
    else if (!pick_region)
      pick_bank = rotate_pick(prefetch_ready, prefetch_upper);
    else
      pick_bank = '0;
    pick_open = outstanding != 5'(OUTSTANDING) && (pick_region || |demand_ready || |prefetch_ready);
    pick      = advance && pick_open;
    region_request_take = pick && pick_region;

    for (int b = 0; b < 8; b++) begin
      demand_take[b]   = pick_open && pick_demand && pick_bank[b];
      prefetch_take[b] = pick_open && !pick_region && !pick_demand && pick_bank[b];
      demand_pop[b]    = advance && demand_take[b];
      prefetch_pop[b]  = advance && prefetch_take[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      demand_upper   <= '1;
      prefetch_upper <= '1;
    end else if (pick && !pick_region) begin
      if (pick_demand)
        demand_upper <= above(pick_bank);
      else
        prefetch_upper <= above(pick_bank);
    end
  end

  // ---------------------------------------------------------------------------
  // Address pipeline
  // ---------------------------------------------------------------------------

  // Pair address = base + ((pz * NPY + py) * NPX + px) * 128, with region
  // bursts entering as px = burst index on their own base. The pick stage
  // keeps the head item of every bank, and the next stage selects one. The
  // products are summed from multiples of the strides: radix-4 digits for y
  // and octal digits for z.
  logic [3:0]  address_valid;
  logic        stage_region;
  logic [5:0]  stage_index;
  logic [7:0]  stage_bank;
  logic [20:0] stage_item [8];
  logic [20:0] item;
  logic [8:0]  item_meta;
  logic [1:0]  base_select [3];
  logic [14:0] multiple_z [2];
  logic [7:0]  multiple_y [3];
  logic [4:0]  product_x  [2];
  logic [17:0] sum_z;
  logic [11:0] sum_y;
  logic [17:0] pair_index;
  logic [39:7] base;

  function automatic logic [13:0] multiple(input logic [1:0] digit, input logic [13:0] once, input logic [13:0] thrice);
    case (digit)
      2'd1:    return once;
      2'd2:    return {once[12:0], 1'b0};
      2'd3:    return thrice;
      default: return '0;
    endcase
  endfunction

  // The z stride is taken by octal digits, from the multiples 0 to 7 of the
  // plane's pair count, so that its sum has two terms.
  function automatic logic [14:0] multiple_plane(input logic [2:0] digit, input logic [11:0] once,
                                                 input logic [13:0] thrice, input logic [14:0] five,
                                                 input logic [14:0] seven);
    case (digit)
      3'd1:    return 15'(once);
      3'd2:    return 15'({once, 1'b0});
      3'd3:    return 15'(thrice);
      3'd4:    return 15'({once, 2'b0});
      3'd5:    return five;
      3'd6:    return {thrice, 1'b0};
      3'd7:    return seven;
      default: return '0;
    endcase
  endfunction

  // Response record of region flag, bank, set bit and way
  always_comb begin
    item = '0;
    item_meta = '0;
    for (int b = 0; b < 8; b++)
      if (stage_bank[b]) begin
        item = item | stage_item[b];
        item_meta[7:5] = item_meta[7:5] | 3'(b);
      end
    item_meta[8]   = stage_region;
    item_meta[4]   = item[6];
    item_meta[3:0] = item[20:17];
  end

  always_comb begin
    case (base_select[2])
      2'd1:    base = region_min_addr;
      2'd2:    base = region_max_addr;
      default: base = volume_addr;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      address_valid <= '0;
    else if (advance)
      address_valid <= {address_valid[2:0], pick};
    if (advance) begin
      stage_region <= pick_region;
      stage_index  <= region_request_index;
      stage_bank   <= pick_bank;
      for (int b = 0; b < 8; b++)
        stage_item[b] <= pick_demand ? demand_mem[b][demand_read[b]] : prefetch_mem[b][prefetch_read[b]];

      for (int k = 0; k < 2; k++)
        multiple_z[k] <= multiple_plane(item[11 + 3*k +: 3], pairs_xy, pairs_xy3, pairs_xy5, pairs_xy7);
      for (int k = 0; k < 3; k++)
        multiple_y[k] <= 8'(multiple(item[5 + 2*k +: 2], 14'(pairs_x), 14'(pairs_x3)));
      if (stage_region) begin
        multiple_z     <= '{default: '0};
        multiple_y     <= '{default: '0};
        product_x[0]   <= stage_index[4:0];
        base_select[0] <= stage_index[5] ? 2'd2 : 2'd1;
      end else begin
        product_x[0]   <= item[4:0];
        base_select[0] <= 2'd0;
      end

      sum_z          <= 18'(multiple_z[0]) + {multiple_z[1], 3'd0};
      sum_y          <= 12'(multiple_y[0]) + 12'({multiple_y[1], 2'd0}) + {multiple_y[2], 4'd0};
      product_x[1]   <= product_x[0];
      base_select[1] <= base_select[0];

      pair_index     <= sum_z + 18'(sum_y) + 18'(product_x[1]);
      base_select[2] <= base_select[1];
    end
  end

  // ---------------------------------------------------------------------------
  // AR and skid registers
  // ---------------------------------------------------------------------------

  logic        address_out;
  logic        ar_load;
  logic [39:0] next_address;

  assign address_out  = advance && address_valid[3];
  assign ar_load      = !m_axi_arvalid || m_axi_arready;
  assign next_address = {base + 33'(pair_index), 7'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      if (ar_load)
        m_axi_arvalid <= ar_skid_valid || address_out;
      ar_skid_valid <= !ar_load && (ar_skid_valid || address_out);
    end
    if (ar_load && (ar_skid_valid || address_out))
      m_axi_araddr <= ar_skid_valid ? ar_skid_addr : next_address;
    if (address_out)
      ar_skid_addr <= next_address;
  end

  assign m_axi_arlen   = 8'd3;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;

  // ---------------------------------------------------------------------------
  // Response records
  // ---------------------------------------------------------------------------

  logic [8:0] record [OUTSTANDING];
  logic [3:0] record_write;
  logic [3:0] record_tail;
  logic [3:0] record_read;
  logic [8:0] record_following;
  logic       record_push;
  logic [8:0] head;
  logic [8:0] head_next;
  logic       record_pop;

  // Records are written a stage after the pick, still long before the
  // burst's address leaves, and the outstanding count follows the picks.
  assign record_push = advance && address_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= '0;
      record_tail  <= '0;
      record_read  <= '0;
      outstanding  <= '0;
    end else begin
      if (record_push)
        record_write <= record_write + 4'd1;
      if (record_push)
        record_tail <= record_tail + 4'd1;
      if (record_pop)
        record_read <= record_read + 4'd1;
      outstanding <= outstanding + 5'(pick) - 5'(record_pop);
    end
    if (record_push)
      record[record_write] <= item_meta;
  end

  // The head record is kept in a register, so that the fill controls of the
  // next beat can be decided a cycle early. Both candidates are formed from
  // registers, and the pop only selects between them. A record written into
  // the slot that becomes the head is taken straight from the stage. The
  // write pointer's copy (record_tail) keeps these compares off the loads
  // of the record's write decoder.
  assign record_following = record[record_read + 4'd1];

  always_comb begin
    if (record_pop)
      head_next = (record_push && record_tail == record_read + 4'd1) ? item_meta : record_following;
    else
      head_next = (record_push && record_tail == record_read) ? item_meta : head;
  end

  always_ff @(posedge clk) begin
    if (rst)
      head <= '0;
    else
      head <= head_next;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic         beat_take;
  logic         beat_in;
  logic [255:0] beat_word;
  logic [255:0] west_word;
  logic         beat_end;
  logic         beat_fault;
  logic         burst_fault;
  logic         burst_fault_next;
  logic         fault;
  logic         fault_next;
  logic [1:0]   fill_beat;
  logic [1:0]   fill_beat_next;
  logic [3:0]   fill_write;
  logic [3:0]   fill_clear;
  logic [255:0] fill_buffer [4];

  assign beat_take = m_axi_rvalid && m_axi_rready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      beat_in      <= 1'b0;
    end else begin
      m_axi_rready <= !(loading && beat_take);
      beat_in      <= beat_take;
    end
  end

  // The read data registers load in every cycle, with no enable, so that
  // they share the clock branch of the other port registers and no clock
  // gate delays them. Every reader takes them in the cycle after the beat,
  // when beat_in is set.
  always_ff @(posedge clk) begin
    beat_word  <= m_axi_rdata;
    west_word  <= m_axi_rdata;
    beat_end   <= m_axi_rlast;
    beat_fault <= m_axi_rresp != 2'b00;
  end

  assign fault      = beat_fault || burst_fault;
  assign record_pop = beat_in && beat_end;

  assign beat_valid = beat_in && head[8];
  assign beat_data  = beat_word;
  assign beat_last  = beat_end;
  assign beat_error = fault;

  // Pair buffer controls of the next cycle
  always_comb begin
    burst_fault_next = burst_fault;
    fill_beat_next   = fill_beat;
    if (beat_in)
      burst_fault_next = fault && !beat_end;
    if (beat_in && !head[8])
      fill_beat_next = beat_end ? 2'd0 : fill_beat + 2'd1;
    fault_next = m_axi_rresp != 2'b00 || burst_fault_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_fault <= 1'b0;
      fill_beat   <= '0;
      fill_write  <= '0;
      fill_next   <= 1'b0;
      fill_done   <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      burst_fault <= burst_fault_next;
      fill_beat   <= fill_beat_next;
      for (int k = 0; k < 4; k++)
        fill_write[k] <= beat_take && !head_next[8] && (fault_next || fill_beat_next == 2'(k));
      fill_next   <= beat_take && m_axi_rlast && !head_next[8];
      fill_done   <= fill_next;
      error_pulse <= beat_in && beat_end && fault;
    end
    fill_clear     <= {4{fault_next}};
    fill_done_word <= fill_next_word;
  end

  // A fault clears the whole pair buffer, and later beats of the burst are
  // stored as zeros, so an erroneous pair is filled with zeros. Beats 0 and
  // 1 are written from a second copy of the read data, because their SRAMs
  // stand at the far end of the row from the read data pins.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (fill_write[k])
        fill_buffer[k] <= fill_clear[k] ? '0 : (k < 2 ? west_word : beat_word);
  end

  assign fill_next_word = head[7:0];

  always_comb begin
    for (int c = 0; c < 8; c++)
      fill_data[128*c +: 128] = fill_buffer[c/2][128*(c%2) +: 128];
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // Busy is registered, since frame control sits across the strip. It
  // therefore shows the state of the cycle before. Work that enters the
  // master in a cycle leaves its sender busy in that cycle, and frame control
  // waits for two idle cycles in a row, so that lag never ends a frame early.
  logic busy_now;

  always_comb begin
    busy_now = outstanding != 5'd0 || |address_valid || m_axi_arvalid || ar_skid_valid || fill_done;
    for (int b = 0; b < 8; b++)
      busy_now = busy_now || demand_ready[b] || prefetch_ready[b];
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= busy_now;
  end

endmodule
