// -----------------------------------------------------------------------------
// vre_apron_assembler.sv  Brick image assembly and delivery register
// -----------------------------------------------------------------------------

module vre_apron_assembler (
  input  logic            clk,
  input  logic            rst,
  input  logic [8:0]      dim_x,
  input  logic [8:0]      dim_y,
  input  logic [8:0]      dim_z,

  input  logic            slot_valid,
  input  logic [5:0]      slot_entry,
  input  logic [17:0]     slot_brick,
  input  logic [7:0]      slot_depth,
  input  logic [7:0]      slot_needed,
  input  logic [7:0]      slot_py1,
  input  logic [8*4-1:0]  slot_way,
  input  logic [7:0]      slot_missing,
  output logic            slots_full,

  input  logic            fill_next,
  input  logic [7:0]      fill_next_word,
  input  logic            fill_done,
  input  logic [7:0]      fill_done_word,

  output logic            sram_ce,
  output logic            sram_we,
  output logic [7:0]      sram_addr,
  input  logic [1023:0]   sram_rdata,

  output logic            release_valid,
  output logic [7:0]      release_word,

  output logic            close_valid,
  output logic [5:0]      close_entry,

  input  logic            empty_valid,
  input  logic [5:0]      empty_entry,
  input  logic [17:0]     empty_brick,
  input  logic [11:0]     empty_dest,
  output logic            empty_take,

  output logic [5:0]      read_entry,
  input  logic [11:0]     read_dest,

  output logic            free_valid,
  output logic [5:0]      free_entry,

  output logic            deliver_valid,
  output logic [17:0]     deliver_brick,
  output logic            deliver_empty,
  output logic [999:0]    deliver_image,
  output logic [11:0]     deliver_dest,
  input  logic            deliver_ready,

  output logic            busy
);

  // Fifteen slots hold the requests between lookup and assembly. Each pins
  // at most one way of a set, so every set keeps a way that can be replaced.
  localparam int SLOTS = 15;

  // ---------------------------------------------------------------------------
  // Image order
  // ---------------------------------------------------------------------------

  function automatic int bank_size(input int bank);
    return ((bank & 1) != 0 ? 2 : 3) * ((bank & 2) != 0 ? 2 : 3) * ((bank & 4) != 0 ? 2 : 3);
  endfunction

  function automatic int image_index(input int lx, input int ly, input int lz);
    int bank;
    int offset;
    int size_x;
    int size_y;
    bank   = ((lz % 2) << 2) | ((ly % 2) << 1) | (lx % 2);
    offset = 0;
    for (int q = 0; q < bank; q++)
      offset = offset + bank_size(q);
    size_x = (lx % 2) != 0 ? 2 : 3;
    size_y = (ly % 2) != 0 ? 2 : 3;
    return offset + ((lz / 2) * size_y + ly / 2) * size_x + lx / 2;
  endfunction

  // Byte of the class word that holds the voxel, for an even or odd bx
  function automatic int pair_byte(input int lx, input int ly, input int lz, input int odd);
    int half_x;
    half_x = odd != 0 ? (lx < 4 ? 2 + lx / 2 : 0) : lx / 2;
    return ((((lz % 4) / 2) * 2 + (ly % 4) / 2) * 4) + half_x;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot table
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_started;
  logic [7:0]       slot_wait  [SLOTS];
  logic [5:0]       slot_owner [SLOTS];
  logic [17:0]      slot_coord [SLOTS];
  logic [7:0]       slot_read  [SLOTS];
  logic [7:0]       slot_set   [SLOTS];
  logic [3:0]       slot_index [SLOTS][8];
  logic [3:0]       slot_count;

  logic [SLOTS-1:0] slot_free_pick;
  logic [SLOTS-1:0] slot_ready_pick;
  logic [SLOTS-1:0] slot_done;

  function automatic logic [SLOTS-1:0] first_one(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int span = 1; span < SLOTS; span = span * 2)
      below = below | (below << span);
    return vector & ~below;
  endfunction

  logic             picked;
  logic [SLOTS-1:0] picked_slot;
  logic             load;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] nearest;

  always_comb begin
    slot_free_pick = first_one(~slot_used);
    for (int s = 0; s < SLOTS; s++)
      ready[s] = slot_used[s] && !slot_started[s] && slot_wait[s] == 8'd0;
    // An idle sequencer does not wait for the order to catch up
    if (picked && !load)
      slot_ready_pick = '0;
    else if (|(nearest & ready))
      slot_ready_pick = nearest & ready;
    else if (!active)
      slot_ready_pick = first_one(ready);
    else
      slot_ready_pick = '0;
  end

  // ---------------------------------------------------------------------------
  // Front-to-back choice among ready slots
  // ---------------------------------------------------------------------------

  // The nearest ready slot by depth along the step is assembled first, so
  // tiles ahead of the others wait and their requests for the same bricks
  // merge. The minimum takes three registered stages, the ready slots, four
  // groups and then the groups, and the choice is checked against the ready
  // slots of the cycle in which it is used.
  logic [7:0]      held_depth [SLOTS];
  logic [3:0]      group_valid;
  logic [7:0]      group_depth [4];
  logic [3:0]      group_slot  [4];

  typedef struct packed {
    logic       valid;
    logic [7:0] depth;
    logic [3:0] slot;
  } choice_t;

  // Lower index wins a tie
  function automatic choice_t nearer(input choice_t a, input choice_t b);
    if (a.valid && (!b.valid || a.depth <= b.depth))
      return a;
    else
      return b;
  endfunction

  choice_t    member [16];
  choice_t    leader [4];
  choice_t    best;
  logic       nearest_valid;
  logic [3:0] nearest_slot;
  logic       unused_best_depth;

  assign unused_best_depth = ^best.depth;

  logic [SLOTS-1:0] ready_seen;

  always_ff @(posedge clk) begin
    if (rst)
      ready_seen <= '0;
    else
      ready_seen <= ready;
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      member[s].valid = s < SLOTS && ready_seen[s % SLOTS];
      member[s].depth = held_depth[s % SLOTS];
      member[s].slot  = 4'(s);
    end
    for (int g = 0; g < 4; g++) begin
      leader[g].valid = group_valid[g];
      leader[g].depth = group_depth[g];
      leader[g].slot  = group_slot[g];
    end
    best = nearer(nearer(leader[0], leader[1]), nearer(leader[2], leader[3]));
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      choice_t group;
      group = nearer(nearer(member[4*g], member[4*g+1]), nearer(member[4*g+2], member[4*g+3]));
      group_valid[g] <= !rst && group.valid;
      group_depth[g] <= group.depth;
      group_slot[g]  <= group.slot;
    end
    nearest_valid <= !rst && best.valid;
    nearest_slot  <= best.slot;
  end

  assign nearest = nearest_valid ? SLOTS'(1) << nearest_slot : '0;

  // Record and fill inputs
  //
  // The tag store's decision arrives late in its cycle and would otherwise
  // fan out to every slot, so the record is registered first, and a record
  // in this register already holds a slot. Fill notices are registered too.
  // A fill that the tag store did not see when it placed the lookup is then
  // seen by the slot table once the slot holds the record.
  logic           record_valid;
  logic [5:0]     record_entry;
  logic [17:0]    record_brick;
  logic [7:0]     record_depth;
  logic [7:0]     record_needed;
  logic [7:0]     record_py1;
  logic [8*4-1:0] record_way;
  logic [7:0]     record_missing;
  logic           fill_seen;
  logic [7:0]     fill_seen_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      fill_seen    <= 1'b0;
    end else begin
      record_valid <= slot_valid;
      fill_seen    <= fill_done;
    end
    record_entry   <= slot_entry;
    record_brick   <= slot_brick;
    record_depth   <= slot_depth;
    record_needed  <= slot_needed;
    record_py1     <= slot_py1;
    record_way     <= slot_way;
    record_missing <= slot_missing;
    fill_seen_word <= fill_done_word;
  end

  assign slots_full = slot_count == 4'(SLOTS) || (slot_count == 4'(SLOTS - 1) && record_valid);

  always_ff @(posedge clk) begin
    if (rst)
      slot_count <= '0;
    else
      slot_count <= slot_count + 4'(record_valid) - 4'(|slot_done);

    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_used[s]    <= 1'b0;
        slot_started[s] <= 1'b0;
      end else if (record_valid && slot_free_pick[s]) begin
        slot_used[s]    <= 1'b1;
        slot_started[s] <= 1'b0;
      end else begin
        if (slot_done[s])
          slot_used[s] <= 1'b0;
        if (slot_ready_pick[s])
          slot_started[s] <= 1'b1;
      end

      // The first free slot takes the record in every cycle, and only its
      // used bit follows the record's valid bit.
      if (slot_free_pick[s]) begin
        held_depth[s] <= record_depth;
        slot_owner[s] <= record_entry;
        slot_coord[s] <= record_brick;
        slot_read[s]  <= record_needed;
        slot_set[s]   <= record_py1;
        for (int b = 0; b < 8; b++)
          slot_index[s][b] <= record_way[4*b +: 4];
      end

      // Pairs still being filled
      for (int b = 0; b < 8; b++)
        if (slot_free_pick[s])
          slot_wait[s][b] <= record_missing[b];
        else if (fill_seen && fill_seen_word[7:5] == 3'(b)
                 && fill_seen_word[4] == slot_set[s][b] && fill_seen_word[3:0] == slot_index[s][b])
          slot_wait[s][b] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  logic             active;
  logic [SLOTS-1:0] active_slot;
  logic [5:0]       active_entry;
  logic [17:0]      active_brick;
  logic [7:0]       active_read;
  logic [7:0]       active_set;
  logic [3:0]       active_index [8];
  logic [2:0]       step;
  logic             first;

  logic             image_full;
  logic             write_last;
  logic             write_last_next;
  logic             delivery_free;
  logic             first_ok;
  logic             issue;
  logic             issue_last;
  logic             step_x;
  logic             step_y;
  logic             step_z;
  logic [2:0]       bank;
  logic [5:0]       picked_entry;
  logic [17:0]      picked_brick;
  logic [7:0]       picked_read;
  logic [7:0]       picked_set;
  logic [3:0]       picked_index [8];

  // The first read of a brick is issued only when the image register will
  // be free when its data arrives two cycles later: either the delivery
  // register can take the finished image now, or no image is finished or
  // finishing.
  assign delivery_free = !deliver_valid || deliver_ready;
  assign first_ok      = delivery_free || (!image_full && !write_last && !write_last_next);

  always_comb begin
    if (active_brick[0]) begin
      step_x = step[0];
      step_y = step[1];
      step_z = step[2];
    end else begin
      step_x = 1'b0;
      step_y = step[0];
      step_z = step[1];
    end
    bank       = {active_brick[1] ^ step_x, active_brick[6] ^ step_y, active_brick[12] ^ step_z};
    issue      = active && !fill_next && (!first || first_ok);
    issue_last = step == (active_brick[0] ? 3'd7 : 3'd3);
    load       = picked && (!active || (issue && issue_last));
    slot_done  = (issue && issue_last) ? active_slot : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked <= 1'b0;
      active <= 1'b0;
    end else begin
      if (|slot_ready_pick)
        picked <= 1'b1;
      else if (load)
        picked <= 1'b0;
      if (load)
        active <= 1'b1;
      else if (issue && issue_last)
        active <= 1'b0;
    end

    if (|slot_ready_pick)
      picked_slot <= slot_ready_pick;

    if (load) begin
      step  <= '0;
      first <= 1'b1;
    end else if (issue) begin
      step  <= step + 3'd1;
      first <= 1'b0;
    end

    if (load) begin
      active_slot  <= picked_slot;
      active_entry <= picked_entry;
      active_brick <= picked_brick;
      active_read  <= picked_read;
      active_set   <= picked_set;
      active_index <= picked_index;
    end
  end

  always_comb begin
    picked_entry = '0;
    picked_brick = '0;
    picked_read  = '0;
    picked_set   = '0;
    for (int b = 0; b < 8; b++)
      picked_index[b] = '0;
    for (int s = 0; s < SLOTS; s++)
      if (picked_slot[s]) begin
        picked_entry = picked_entry | slot_owner[s];
        picked_brick = picked_brick | slot_coord[s];
        picked_read  = picked_read | slot_read[s];
        picked_set   = picked_set | slot_set[s];
        for (int b = 0; b < 8; b++)
          picked_index[b] = picked_index[b] | slot_index[s][b];
      end
  end

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------

  // Fills take the port first; the sequencer waits for that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce       <= 1'b0;
      sram_we       <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      sram_ce       <= fill_next || (issue && active_read[bank]);
      sram_we       <= fill_next;
      release_valid <= issue && active_read[bank];
    end
    if (fill_next)
      sram_addr <= fill_next_word;
    else if (issue)
      sram_addr <= {bank, active_set[bank], active_index[bank]};
    release_word <= {bank, active_set[bank], active_index[bank]};
  end

  // ---------------------------------------------------------------------------
  // Voxel routing
  // ---------------------------------------------------------------------------

  logic        read_valid   [2];
  logic        read_last    [2];
  logic [2:0]  read_step    [2];
  logic        read_odd     [2];
  logic [17:0] read_brick   [2];
  logic [5:0]  read_entry_q [2];
  logic [4:0]  inside_x;
  logic [4:0]  inside_y;
  logic [4:0]  inside_z;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= issue;
      read_valid[1] <= read_valid[0];
    end
    read_last[0]    <= issue_last;
    read_step[0]    <= {step_z, step_y, step_x};
    read_odd[0]     <= active_brick[0];
    read_brick[0]   <= active_brick;
    read_entry_q[0] <= active_entry;
    read_last[1]    <= read_last[0];
    read_step[1]    <= read_step[0];
    read_odd[1]     <= read_odd[0];
    read_brick[1]   <= read_brick[0];
    read_entry_q[1] <= read_entry_q[0];

    // Voxels at or past an axis length read as zero
    for (int l = 0; l < 5; l++) begin
      inside_x[l] <= {1'b0, read_brick[0][5:0], 2'b00} + 9'(l) < dim_x;
      inside_y[l] <= {1'b0, read_brick[0][11:6], 2'b00} + 9'(l) < dim_y;
      inside_z[l] <= {1'b0, read_brick[0][17:12], 2'b00} + 9'(l) < dim_z;
    end
  end

  assign write_last      = read_valid[1] && read_last[1];
  assign write_last_next = read_valid[0] && read_last[0];

  // Requests merge into the entry until its image is complete. The entry
  // closes with the last write, so its destination is final a cycle later,
  // before the delivery register can read it.
  assign close_valid = write_last;
  assign close_entry = read_entry_q[1];

  logic [999:0] image;
  logic [17:0]  image_brick;
  logic [5:0]   image_entry;

  for (genvar lz = 0; lz < 5; lz++) begin : g_z
    for (genvar ly = 0; ly < 5; ly++) begin : g_y
      for (genvar lx = 0; lx < 5; lx++) begin : g_x
        localparam int INDEX     = image_index(lx, ly, lz);
        localparam int CLASS     = ((lz % 2) << 2) | ((ly % 2) << 1) | (lx % 2);
        localparam int BYTE_EVEN = pair_byte(lx, ly, lz, 0);
        localparam int BYTE_ODD  = pair_byte(lx, ly, lz, 1);

        logic       enable;
        logic [7:0] voxel;

        assign enable = read_valid[1] && read_step[1][2] == 1'(lz / 4) && read_step[1][1] == 1'(ly / 4)
                     && read_step[1][0] == (read_odd[1] && lx == 4);
        assign voxel  = read_odd[1] ? sram_rdata[128*CLASS + 8*BYTE_ODD +: 8]
                                    : sram_rdata[128*CLASS + 8*BYTE_EVEN +: 8];

        always_ff @(posedge clk) begin
          if (enable)
            image[8*INDEX +: 8] <= (inside_x[lx] && inside_y[ly] && inside_z[lz]) ? voxel : 8'd0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Delivery register
  // ---------------------------------------------------------------------------

  logic move;
  logic empty_load;
  logic [5:0] deliver_entry;

  assign move       = image_full && delivery_free;
  assign empty_load = empty_valid && delivery_free && !image_full && !write_last && !write_last_next;
  assign empty_take = empty_load;
  assign read_entry = image_entry;
  assign free_valid = deliver_valid && deliver_ready;
  assign free_entry = deliver_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      image_full    <= 1'b0;
      deliver_valid <= 1'b0;
    end else begin
      if (write_last)
        image_full <= 1'b1;
      else if (move)
        image_full <= 1'b0;
      if (move || empty_load)
        deliver_valid <= 1'b1;
      else if (deliver_ready)
        deliver_valid <= 1'b0;
    end

    if (write_last) begin
      image_brick <= read_brick[1];
      image_entry <= read_entry_q[1];
    end

    if (move) begin
      deliver_brick <= image_brick;
      deliver_empty <= 1'b0;
      deliver_image <= image;
      deliver_dest  <= read_dest;
      deliver_entry <= image_entry;
    end else if (empty_load) begin
      deliver_brick <= empty_brick;
      deliver_empty <= 1'b1;
      deliver_image <= '0;
      deliver_dest  <= empty_dest;
      deliver_entry <= empty_entry;
    end
  end

  assign busy = record_valid || |slot_used || picked || active || read_valid[0] || read_valid[1] || image_full || deliver_valid;

endmodule
