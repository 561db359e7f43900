// -----------------------------------------------------------------------------
// vre_request_queue.sv  Brick request queue with merging and depth pick
// -----------------------------------------------------------------------------

module vre_request_queue
  import vre_pkg::BRICK_SLOTS;
#(
  parameter int TILE_ROWS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       step_pos,
  input  logic [2:0]       step_neg,
  input  logic             region_ready,

  input  logic [2:0]       req_valid,
  input  logic [3*18-1:0]  req_brick,
  input  logic [3*2-1:0]   req_row,

  output logic             pick_valid,
  output logic [5:0]       pick_entry,
  output logic [17:0]      pick_brick,
  input  logic             pick_take,

  input  logic             check_valid,
  input  logic [5:0]       check_entry,
  input  logic             check_empty,

  output logic             empty_valid,
  output logic [5:0]       empty_entry,
  output logic [17:0]      empty_brick,
  output logic [11:0]      empty_dest,
  input  logic             empty_take,

  input  logic             close_valid,
  input  logic [5:0]       close_entry,

  input  logic [5:0]       read_entry,
  output logic [11:0]      read_dest,

  input  logic             free_valid,
  input  logic [5:0]       free_entry,

  output logic             busy
);

  // Every entry holds the destination bit of at least one tile slot of the
  // column whose bank allocated it, and that slot stays reserved until the
  // brick has been delivered and has landed in the tile. A column has
  // BRICK_SLOTS*TILE_ROWS slots, so a bank of that many entries can never
  // overflow and a request is never refused. The pick tree is built for the
  // largest array and the entries above ENTRIES are left idle.
  localparam int BANK_ENTRIES = BRICK_SLOTS * TILE_ROWS;
  localparam int ENTRIES      = 3 * BANK_ENTRIES;
  localparam int PICK_ENTRIES = 64;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [PICK_ENTRIES-1:0] first_one(input logic [PICK_ENTRIES-1:0] vector);
    logic [PICK_ENTRIES-1:0] below;
    below = vector << 1;
    for (int span = 1; span < PICK_ENTRIES; span = span * 2)
      below = below | (below << span);
    return vector & ~below;
  endfunction

  function automatic logic [7:0] depth_term(input logic [5:0] coordinate, input logic positive, input logic negative);
    if (positive)
      return {2'b00, coordinate};
    else if (negative)
      return {2'b00, 6'd63 - coordinate};
    else
      return 8'd0;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_wait;
  logic [ENTRIES-1:0] entry_empty;
  logic [ENTRIES-1:0] entry_closed;
  logic [17:0]        entry_brick [ENTRIES];
  logic [11:0]        entry_dest  [ENTRIES];
  logic [7:0]         entry_depth [ENTRIES];

  logic [ENTRIES-1:0] entry_open;

  assign entry_open = entry_valid & ~entry_closed;

  // ---------------------------------------------------------------------------
  // Stage 0: request registers
  // ---------------------------------------------------------------------------

  logic [2:0]  in_valid;
  logic [17:0] in_brick [3];
  logic [1:0]  in_row   [3];

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= '0;
    else
      in_valid <= req_valid;
    for (int k = 0; k < 3; k++) begin
      in_brick[k] <= req_brick[18*k +: 18];
      in_row[k]   <= req_row[2*k +: 2];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: compare against the entries and the batch ahead
  // ---------------------------------------------------------------------------

  logic [2:0]         s1_valid;
  logic [17:0]        s1_brick [3];
  logic [11:0]        s1_dest  [3];
  logic [7:0]         s1_depth [3];
  logic [ENTRIES-1:0] s1_match [3];
  logic [2:0]         s1_bypass [3];
  logic               s1_same_01;
  logic               s1_same_02;
  logic               s1_same_12;

  logic [ENTRIES-1:0] target [3];

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= '0;
    else
      s1_valid <= in_valid;

    for (int k = 0; k < 3; k++) begin
      s1_brick[k] <= in_brick[k];
      s1_dest[k]  <= 12'd1 << (4 * k + int'(in_row[k]));
      s1_depth[k] <= depth_term(in_brick[k][5:0], step_pos[0], step_neg[0])
                   + depth_term(in_brick[k][11:6], step_pos[1], step_neg[1])
                   + depth_term(in_brick[k][17:12], step_pos[2], step_neg[2]);
      for (int e = 0; e < ENTRIES; e++)
        s1_match[k][e] <= entry_open[e] && entry_brick[e] == in_brick[k];
      for (int j = 0; j < 3; j++)
        s1_bypass[k][j] <= s1_valid[j] && s1_brick[j] == in_brick[k];
    end

    s1_same_01 <= in_valid[0] && in_valid[1] && in_brick[0] == in_brick[1];
    s1_same_02 <= in_valid[0] && in_valid[2] && in_brick[0] == in_brick[2];
    s1_same_12 <= in_valid[1] && in_valid[2] && in_brick[1] == in_brick[2];
  end

  // ---------------------------------------------------------------------------
  // Stage 1: merge or allocate
  // ---------------------------------------------------------------------------

  // The match vectors were taken one cycle ago. Entries written by the batch
  // ahead are added through the bypass, and an entry that closed since then
  // drops out through entry_open.
  logic [ENTRIES-1:0] previous_target [3];
  logic [ENTRIES-1:0] existing [3];
  logic [2:0]         hit;
  logic [2:0]         leader [3];
  logic [2:0]         allocate;
  logic [ENTRIES-1:0] new_entry [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      existing[k] = s1_match[k];
      for (int j = 0; j < 3; j++)
        if (s1_bypass[k][j])
          existing[k] = existing[k] | previous_target[j];
      existing[k] = existing[k] & entry_open;
      hit[k] = |existing[k];
    end

    leader[0] = 3'b001;
    leader[1] = s1_same_01 ? 3'b001 : 3'b010;
    leader[2] = s1_same_02 ? 3'b001 : (s1_same_12 ? 3'b010 : 3'b100);

    for (int k = 0; k < 3; k++) begin
      logic [PICK_ENTRIES-1:0] free_vector;
      free_vector = '0;
      for (int e = 0; e < BANK_ENTRIES; e++)
        free_vector[e] = ~entry_valid[k * BANK_ENTRIES + e];
      free_vector = first_one(free_vector);
      allocate[k] = s1_valid[k] && !hit[k] && leader[k][k];
      new_entry[k] = '0;
      for (int e = 0; e < BANK_ENTRIES; e++)
        new_entry[k][k * BANK_ENTRIES + e] = allocate[k] && free_vector[e];
    end

    for (int k = 0; k < 3; k++) begin
      target[k] = '0;
      if (s1_valid[k] && hit[k])
        target[k] = existing[k];
      else if (s1_valid[k])
        for (int j = 0; j < 3; j++)
          if (leader[k][j])
            target[k] = new_entry[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      if (rst)
        previous_target[k] <= '0;
      else
        previous_target[k] <= target[k];
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  logic       empty_held;
  logic [5:0] empty_held_entry;
  logic [ENTRIES-1:0] empty_pick;

  always_comb begin
    logic [PICK_ENTRIES-1:0] candidates;
    candidates = '0;
    candidates[ENTRIES-1:0] = entry_empty;
    candidates = first_one(candidates);
    empty_pick = empty_held ? '0 : candidates[ENTRIES-1:0];
  end

  logic [ENTRIES-1:0] allocated;
  logic [11:0]        next_dest [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocated[e] = new_entry[e / BANK_ENTRIES][e];
      next_dest[e] = allocated[e] ? 12'd0 : entry_dest[e];
      for (int k = 0; k < 3; k++)
        if (target[k][e])
          next_dest[e] = next_dest[e] | s1_dest[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_dest[e] <= next_dest[e];

      if (allocated[e]) begin
        entry_brick[e] <= s1_brick[e / BANK_ENTRIES];
        entry_depth[e] <= s1_depth[e / BANK_ENTRIES];
      end

      if (rst) begin
        entry_valid[e]  <= 1'b0;
        entry_wait[e]   <= 1'b0;
        entry_empty[e]  <= 1'b0;
        entry_closed[e] <= 1'b0;
      end else if (allocated[e]) begin
        entry_valid[e]  <= 1'b1;
        entry_wait[e]   <= 1'b1;
        entry_empty[e]  <= 1'b0;
        entry_closed[e] <= 1'b0;
      end else begin
        if (free_valid && free_entry == 6'(e))
          entry_valid[e] <= 1'b0;
        if (pick_take && pick_entry == 6'(e))
          entry_wait[e] <= 1'b0;
        if (check_valid && check_empty && check_entry == 6'(e))
          entry_empty[e] <= 1'b1;
        else if (empty_pick[e])
          entry_empty[e] <= 1'b0;
        if ((close_valid && close_entry == 6'(e)) || empty_pick[e])
          entry_closed[e] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Empty delivery hold
  // ---------------------------------------------------------------------------

  // The entry closes when it is held here, so its destination is final one
  // cycle later when the delivery register reads it.
  always_ff @(posedge clk) begin
    if (rst)
      empty_held <= 1'b0;
    else if (|empty_pick)
      empty_held <= 1'b1;
    else if (empty_take)
      empty_held <= 1'b0;

    for (int e = 0; e < ENTRIES; e++)
      if (empty_pick[e])
        empty_held_entry <= 6'(e);
  end

  assign empty_valid = empty_held;
  assign empty_entry = empty_held_entry;
  always_comb begin
    empty_brick = '0;
    empty_dest  = '0;
    read_dest   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (empty_held_entry == 6'(e)) begin
        empty_brick = entry_brick[e];
        empty_dest  = entry_dest[e];
      end
      if (read_entry == 6'(e))
        read_dest = entry_dest[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Front-to-back pick
  // ---------------------------------------------------------------------------

  // Three-stage minimum over 64 keys: 64 to 16, 16 to 4, 4 to 1. The key is
  // the depth with a leading bit that is set for entries not waiting, whose
  // depth is forced to all ones so that no unwritten depth enters a compare.
  // Ties go to the lower entry index. The result is one to three cycles old,
  // so the winner is checked against entry_wait when it is taken, and an
  // entry taken in this cycle is marked idle in every stage it is held in.
  // The next winner is then ready a cycle later instead of after the tree
  // has refilled.
  typedef struct packed {
    logic       idle;
    logic [7:0] depth;
    logic [5:0] entry;
  } key_t;

  function automatic int unsigned lowest_key4(input logic [8:0] a, input logic [8:0] b, input logic [8:0] c, input logic [8:0] d);
    if (a <= b && a <= c && a <= d)
      return 0;
    else if (b < a && b <= c && b <= d)
      return 1;
    else if (c < a && c < b && c <= d)
      return 2;
    else
      return 3;
  endfunction

  // An entry taken in this cycle is dropped with a compare made beside the
  // minimum, so that the late take only gates the chosen key's idle bit.
  function automatic key_t drop_taken(input key_t key, input logic take, input logic taken);
    key_t result;
    result = key;
    if (take && taken)
      result.idle = 1'b1;
    return result;
  endfunction

  key_t key0 [PICK_ENTRIES];
  key_t key1 [16];
  key_t key2 [4];
  logic       winner_idle;
  logic [5:0] winner_entry;

  always_comb begin
    for (int e = 0; e < PICK_ENTRIES; e++) begin
      key0[e].entry = 6'(e);
      if (e < ENTRIES && entry_wait[e] && region_ready) begin
        key0[e].idle  = 1'b0;
        key0[e].depth = entry_depth[e];
      end else begin
        key0[e].idle  = 1'b1;
        key0[e].depth = 8'hff;
      end
    end
  end

  logic [8:0] order0 [PICK_ENTRIES];
  logic [8:0] order1 [16];
  logic [8:0] order2 [4];
  logic [1:0] last_pick;

  always_comb begin
    for (int e = 0; e < PICK_ENTRIES; e++)
      order0[e] = {key0[e].idle, key0[e].depth};
    for (int g = 0; g < 16; g++)
      order1[g] = {key1[g].idle, key1[g].depth};
    for (int g = 0; g < 4; g++)
      order2[g] = {key2[g].idle, key2[g].depth};
    last_pick = 2'(lowest_key4(order2[0], order2[1], order2[2], order2[3]));
  end

  logic [PICK_ENTRIES-1:0] taken0;
  logic [15:0]             taken1;
  logic [3:0]              taken2;

  always_comb begin
    for (int e = 0; e < PICK_ENTRIES; e++)
      taken0[e] = pick_entry == 6'(e);
    for (int g = 0; g < 16; g++)
      taken1[g] = key1[g].entry == pick_entry;
    for (int g = 0; g < 4; g++)
      taken2[g] = key2[g].entry == pick_entry;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      int unsigned choice;
      choice = 4*g + lowest_key4(order0[4*g], order0[4*g+1], order0[4*g+2], order0[4*g+3]);
      key1[g] <= drop_taken(key0[choice], pick_take, taken0[choice]);
    end
    for (int g = 0; g < 4; g++) begin
      int unsigned choice;
      choice = 4*g + lowest_key4(order1[4*g], order1[4*g+1], order1[4*g+2], order1[4*g+3]);
      key2[g] <= drop_taken(key1[choice], pick_take, taken1[choice]);
    end
    winner_entry <= key2[last_pick].entry;
    if (rst) begin
      for (int g = 0; g < 16; g++)
        key1[g].idle <= 1'b1;
      for (int g = 0; g < 4; g++)
        key2[g].idle <= 1'b1;
      winner_idle <= 1'b1;
    end else begin
      winner_idle <= key2[last_pick].idle || (pick_take && taken2[last_pick]);
    end
  end

  assign pick_entry = winner_entry;
  always_comb begin
    pick_valid = 1'b0;
    pick_brick = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (winner_entry == 6'(e)) begin
        pick_valid = !winner_idle && entry_wait[e];
        pick_brick = entry_brick[e];
      end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign busy = |entry_valid || |in_valid || |s1_valid;

endmodule
