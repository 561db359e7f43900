// -----------------------------------------------------------------------------
// vre_brick_cache.sv  Tag store of the brick cache
// -----------------------------------------------------------------------------

module vre_brick_cache (
  input  logic            clk,
  input  logic            rst,
  input  logic            frame_start,

  input  logic            job_valid,
  input  logic            job_demand,
  input  logic [5:0]      job_entry,
  input  logic [17:0]     job_brick,
  input  logic [7:0]      job_needed,
  input  logic [7:0]      job_py1,
  input  logic [8*13-1:0] job_tag,
  input  logic [8*13-1:0] job_tag_copy,
  input  logic [7:0]      job_depth,
  output logic            stall,
  output logic            confirm,

  input  logic            slots_full,
  output logic            slot_valid,
  output logic [5:0]      slot_entry,
  output logic [17:0]     slot_brick,
  output logic [7:0]      slot_depth,
  output logic [7:0]      slot_needed,
  output logic [7:0]      slot_py1,
  output logic [8*4-1:0]  slot_way,
  output logic [7:0]      slot_missing,

  output logic [7:0]      demand_push,
  output logic [7:0]      prefetch_push,
  output logic [8*17-1:0] push_pair,
  output logic [8*4-1:0]  push_way,
  input  logic [7:0]      demand_full,
  input  logic [7:0]      prefetch_full,

  input  logic            fill_done,
  input  logic [7:0]      fill_word,
  input  logic            release_valid,
  input  logic [7:0]      release_word,

  output logic            busy
);

  // A bank holds the pairs with one value of {px0, py0, pz0}, as two sets
  // (py1) of 16 ways, so the pairs of one brick fall into distinct banks and
  // are looked up in the same cycle. The tag is {px[4:1], py[5:2], pz[5:1]}.
  //
  // Lookup stage 1 compares the tags and finds the first two replaceable ways
  // after the round-robin pointer, taking ways that no demand lookup has used
  // since the set was last aged ahead of recently used ones. Stage 2 corrects
  // both for the lookup one cycle ahead, which may have pinned or allocated a
  // way of the same set, and decides. A demand lookup that cannot be placed
  // stalls; the lookup behind it is cancelled and both are issued again.
  //
  // The decision is registered (touch) and the way state is written from
  // that register a cycle later, so the stall reaches only a few flops. Until
  // then stage 1 reads the touched way through a bypass.

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] prefix_any(input logic [31:0] vector);
    logic [31:0] result;
    result = vector;
    for (int span = 1; span < 32; span = span * 2)
      result = result | (result << span);
    return result;
  endfunction

  // Ways with at least two set bits at or below each position
  function automatic logic [31:0] prefix_two(input logic [31:0] vector);
    logic [31:0] one;
    logic [31:0] two;
    one = vector;
    two = '0;
    for (int span = 1; span < 32; span = span * 2) begin
      two = two | (two << span) | (one & (one << span));
      one = one | (one << span);
    end
    return two;
  endfunction

  function automatic logic at_least_two(input logic [15:0] vector);
    logic [15:0] one;
    logic [15:0] two;
    one = vector;
    two = '0;
    for (int span = 1; span < 16; span = span * 2)
      for (int i = 0; i < 16; i = i + 2 * span) begin
        two[i] = two[i] | two[i+span] | (one[i] & one[i+span]);
        one[i] = one[i] | one[i+span];
      end
    return two[0];
  endfunction

  // First and second way from the round-robin pointer on, and whether there
  // is a second
  typedef struct packed {
    logic [15:0] first;
    logic [15:0] second;
    logic        second_any;
  } search_t;

  function automatic search_t search(input logic [15:0] ways, input logic [15:0] upper);
    logic [31:0] order;
    logic [31:0] seen_one;
    logic [31:0] seen_two;
    logic [31:0] first;
    logic [31:0] second;
    search_t     result;
    order    = {ways & ~upper, ways & upper};
    seen_one = prefix_any(order << 1);
    seen_two = prefix_two(order << 1);
    first    = order & ~seen_one;
    second   = order & seen_one & ~seen_two;
    result.first      = first[15:0] | first[31:16];
    result.second     = second[15:0] | second[31:16];
    result.second_any = at_least_two(ways);
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int w = 0; w < 16; w++)
      if (one_hot[w])
        index = index | 4'(w);
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Way state
  // ---------------------------------------------------------------------------

  logic [12:0] way_tag     [8][2][16];
  logic [15:0] way_valid   [8][2];
  logic [15:0] way_pending [8][2];
  logic [3:0]  way_count   [8][2][16];
  logic [15:0] way_upper   [8][2];
  logic [15:0] way_recent  [8][2];

  // ---------------------------------------------------------------------------
  // Stage 1
  // ---------------------------------------------------------------------------

  logic        t2_valid;
  logic        t2_demand;
  logic [5:0]  t2_entry;
  logic [17:0] t2_brick;
  logic [7:0]  t2_depth;
  logic [7:0]  t2_needed;
  logic [7:0]  t2_py1;
  logic [12:0] t2_tag      [8];
  logic [15:0] t2_hit      [8];
  logic [15:0] t2_first    [8];
  logic [15:0] t2_first_probe [8];
  logic [15:0] t2_second   [8];
  logic [15:0] t2_free     [8];
  logic [7:0]  t2_hit_any;
  logic [7:0]  t2_first_any;
  logic [7:0]  t2_second_any;
  logic [7:0]  t2_same_set;
  logic [7:0]  t2_same_pair;

  logic [15:0] s1_hit    [8];
  logic [15:0] s1_first  [8];
  logic [15:0] s1_second [8];
  logic [15:0] s1_free   [8];
  logic [7:0]  s1_hit_any;
  logic [7:0]  s1_first_any;
  logic [7:0]  s1_second_any;
  logic [7:0]  s1_same_set;
  logic [7:0]  s1_same_pair;

  // Decision register, declared here for the stage 1 bypass
  logic [7:0]  touch_valid;
  logic [7:0]  touch_allocate;
  logic [15:0] touch_way   [8];
  logic [7:0]  touch_set;
  logic [12:0] touch_tag   [8];
  logic [15:0] touch_upper [8];
  logic [15:0] touch_free  [8];
  logic [7:0]  touch_demand;

  // Copies of the decision that only stage 1 reads. The way state update
  // loads touch heavily, and the bypass would otherwise wait on its buffers.
  logic [7:0]  near_valid;
  logic [7:0]  near_allocate;
  logic [15:0] near_way    [8];
  logic [7:0]  near_set;
  logic [12:0] near_tag    [8];
  logic [15:0] near_upper  [8];

  // Copies that only stage 2 reads, for the same reason
  logic [7:0]  ahead_valid;
  logic [7:0]  ahead_allocate;
  logic [15:0] ahead_way   [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic        set;
      logic [12:0] tag;
      logic [15:0] match [2];
      logic [15:0] replaceable [2];
      logic        touched;
      logic [15:0] taken;
      logic [15:0] replaced;
      logic [15:0] free;
      logic [15:0] upper;
      logic [15:0] unused;
      search_t     by_unused;
      search_t     by_free;
      set   = job_py1[b];
      tag   = job_tag[13*b +: 13];

      // Decision of two lookups ahead, not yet in the way state
      touched  = near_valid[b] && near_set[b] == set;
      taken    = touched ? near_way[b] : 16'd0;
      replaced = (touched && near_allocate[b]) ? near_way[b] : 16'd0;

      // Both sets are judged before the set is selected, and set 1 is
      // compared with the tag's copy
      for (int w = 0; w < 16; w++) begin
        match[0][w] = way_tag[b][0][w] == tag;
        match[1][w] = way_tag[b][1][w] == job_tag_copy[13*b +: 13];
        for (int s = 0; s < 2; s++)
          replaceable[s][w] = !way_valid[b][s][w] || (!way_pending[b][s][w] && way_count[b][s][w] == 4'd0);
      end

      for (int w = 0; w < 16; w++) begin
        free[w] = replaceable[set][w] && !taken[w];
        if (replaced[w])
          s1_hit[b][w] = near_tag[b] == tag;
        else
          s1_hit[b][w] = way_valid[b][set][w] && match[set][w];
      end
      upper = (touched && near_allocate[b]) ? near_upper[b] : way_upper[b][set];

      // Replaceable ways that no demand has used since the set was last aged
      // are searched alone when there are any. Both searches run side by
      // side, and the choice between them comes last.
      unused    = free & ~way_recent[b][set];
      by_unused = search(unused, upper);
      by_free   = search(free, upper);
      if (|unused) begin
        s1_first[b]      = by_unused.first;
        s1_second[b]     = by_unused.second;
        s1_second_any[b] = by_unused.second_any;
      end else begin
        s1_first[b]      = by_free.first;
        s1_second[b]     = by_free.second;
        s1_second_any[b] = by_free.second_any;
      end
      s1_free[b] = free;

      s1_hit_any[b]   = |s1_hit[b];
      s1_first_any[b] = |free;

      s1_same_set[b]  = t2_valid && t2_needed[b] && t2_py1[b] == set;
      s1_same_pair[b] = s1_same_set[b] && t2_tag[b] == tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      t2_valid <= 1'b0;
    else
      t2_valid <= job_valid && !stall;
    t2_demand    <= job_demand;
    t2_entry     <= job_entry;
    t2_brick     <= job_brick;
    t2_depth     <= job_depth;
    t2_needed    <= job_valid ? job_needed : 8'd0;
    t2_py1       <= job_py1;
    t2_same_set   <= s1_same_set;
    t2_same_pair  <= s1_same_pair;
    t2_hit_any    <= s1_hit_any;
    t2_first_any  <= s1_first_any;
    t2_second_any <= s1_second_any;
    for (int b = 0; b < 8; b++) begin
      t2_tag[b]    <= job_tag[13*b +: 13];
      t2_hit[b]    <= s1_hit[b];
      t2_first[b]  <= s1_first[b];
      t2_first_probe[b] <= s1_first[b];
      t2_second[b] <= s1_second[b];
      t2_free[b]   <= s1_free[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2
  // ---------------------------------------------------------------------------

  logic [15:0] hit_way    [8];
  logic [15:0] victim     [8];
  logic [7:0]  victim_ok;
  logic [7:0]  is_hit;
  logic [7:0]  fail;
  logic [7:0]  pin;
  logic [7:0]  allocate;
  logic [15:0] next_upper [8];

  // The reductions of the corrected vectors are formed from the stage 1
  // flags, so that the stall waits on one masked compare per bank. That
  // compare reads a copy of the first victim (t2_first_probe) which nothing
  // else loads, since the victim select and the way encoders load t2_first.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic conflict;
      logic replaced;
      logic first_taken;
      conflict    = t2_same_set[b] && ahead_valid[b];
      replaced    = conflict && ahead_allocate[b];
      first_taken = conflict && |(t2_first_probe[b] & ahead_way[b]);
      if (replaced)
        hit_way[b] = t2_same_pair[b] ? ahead_way[b] : (t2_hit[b] & ~ahead_way[b]);
      else
        hit_way[b] = t2_hit[b];
      if (replaced)
        is_hit[b] = t2_same_pair[b] || (t2_hit_any[b] && !(|(t2_hit[b] & ahead_way[b])));
      else
        is_hit[b] = t2_hit_any[b];
      victim[b]    = first_taken ? t2_second[b] : t2_first[b];
      victim_ok[b] = first_taken ? t2_second_any[b] : t2_first_any[b];
      fail[b]      = t2_needed[b] && !is_hit[b] && (!victim_ok[b] || demand_full[b]);
    end

    stall   = t2_valid && t2_demand && (|fail || slots_full);
    confirm = t2_valid && t2_demand && !stall;

    for (int b = 0; b < 8; b++) begin
      pin[b]           = confirm && t2_needed[b] && is_hit[b];
      allocate[b]      = t2_valid && t2_needed[b] && !is_hit[b] && victim_ok[b]
                       && (t2_demand ? !stall : !prefetch_full[b]);
      demand_push[b]   = allocate[b] && t2_demand;
      prefetch_push[b] = allocate[b] && !t2_demand;
      push_pair[17*b +: 17] = {t2_tag[b][4:0], 1'(b), t2_tag[b][8:5], t2_py1[b], 1'(b >> 1), t2_tag[b][12:9], 1'(b >> 2)};
      push_way[4*b +: 4]    = encode(victim[b]);

      next_upper[b] = victim[b] << 1;
      for (int span = 1; span < 16; span = span * 2)
        next_upper[b] = next_upper[b] | (next_upper[b] << span);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst)
        touch_valid[b] <= 1'b0;
      else
        touch_valid[b] <= pin[b] || allocate[b];
      touch_allocate[b] <= allocate[b];
      touch_way[b]      <= is_hit[b] ? hit_way[b] : victim[b];
      touch_set[b]      <= t2_py1[b];
      touch_tag[b]      <= t2_tag[b];
      touch_upper[b]    <= next_upper[b];
      touch_free[b]     <= t2_free[b];
      touch_demand[b]   <= t2_demand;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst)
        near_valid[b] <= 1'b0;
      else
        near_valid[b] <= pin[b] || allocate[b];
      near_allocate[b] <= allocate[b];
      near_way[b]      <= is_hit[b] ? hit_way[b] : victim[b];
      near_set[b]      <= t2_py1[b];
      near_tag[b]      <= t2_tag[b];
      near_upper[b]    <= next_upper[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst)
        ahead_valid[b] <= 1'b0;
      else
        ahead_valid[b] <= pin[b] || allocate[b];
      ahead_allocate[b] <= allocate[b];
      ahead_way[b]      <= is_hit[b] ? hit_way[b] : victim[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Slot record of a placed demand lookup
  // ---------------------------------------------------------------------------

  logic [15:0] fill_way;

  assign fill_way = 16'd1 << fill_word[3:0];

  // A release reaches the way counts one cycle after the assembler gives it,
  // from a register beside the counts that holds it decoded: the set of the
  // bank and the way. A way stays held for that cycle longer, which only
  // delays its replacement. A release in the cycle of a frame start is
  // dropped, as the counts are cleared then.
  logic [15:0] release_set;
  logic [15:0] release_way;

  always_ff @(posedge clk) begin
    if (rst || frame_start)
      release_set <= '0;
    else
      release_set <= release_valid ? 16'd1 << release_word[7:4] : 16'd0;
    release_way <= 16'd1 << release_word[3:0];
  end

  // A way that the lookup ahead allocated is pending, though the way state
  // shows it only from the next cycle. Both sets are judged, and the set of
  // the lookup, from a copy of its register that nothing else loads,
  // selects between them last.
  logic [7:0] t2_py1_slot;

  always_ff @(posedge clk)
    t2_py1_slot <= job_py1;

  always_comb begin
    slot_valid  = confirm;
    slot_entry  = t2_entry;
    slot_brick  = t2_brick;
    slot_depth  = t2_depth;
    slot_needed = t2_needed;
    slot_py1    = t2_py1;
    for (int b = 0; b < 8; b++) begin
      logic [15:0] pending [2];
      logic [1:0]  pending_hit;
      logic [1:0]  filled_now;
      for (int s = 0; s < 2; s++) begin
        pending[s] = way_pending[b][s];
        if (touch_valid[b] && touch_allocate[b] && touch_set[b] == 1'(s))
          pending[s] = pending[s] | touch_way[b];
        pending_hit[s] = |(hit_way[b] & pending[s]);
        filled_now[s]  = fill_done && fill_word[7:5] == 3'(b) && fill_word[4] == 1'(s) && |(hit_way[b] & fill_way);
      end
      slot_way[4*b +: 4] = is_hit[b] ? encode(hit_way[b]) : encode(victim[b]);
      slot_missing[b]    = t2_needed[b] && (!is_hit[b] || (pending_hit[t2_py1_slot[b]] && !filled_now[t2_py1_slot[b]]));
    end
  end

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  logic [15:0] pinned_now    [8][2];
  logic [15:0] allocated_now [8][2];
  logic [15:0] filled_now    [8][2];
  logic [15:0] released_now  [8][2];
  logic [15:0] increment     [8][2];
  logic [7:0]  aged;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      aged[b] = touch_allocate[b] && !(|(touch_way[b] & ~way_recent[b][touch_set[b]]));
      for (int s = 0; s < 2; s++) begin
        logic here;
        here = touch_valid[b] && touch_set[b] == 1'(s);
        pinned_now[b][s]    = (here && !touch_allocate[b]) ? touch_way[b] : 16'd0;
        allocated_now[b][s] = (here && touch_allocate[b]) ? touch_way[b] : 16'd0;
        filled_now[b][s]    = (fill_done && fill_word[7:5] == 3'(b) && fill_word[4] == 1'(s)) ? fill_way : 16'd0;
        released_now[b][s]  = release_set[2*b + s] ? release_way : 16'd0;
        increment[b][s]     = pinned_now[b][s] | (touch_demand[b] ? allocated_now[b][s] : 16'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 16; w++) begin
          if (allocated_now[b][s][w])
            way_tag[b][s][w] <= touch_tag[b];

          if (rst || frame_start) begin
            way_valid[b][s][w]   <= 1'b0;
            way_pending[b][s][w] <= 1'b0;
            way_count[b][s][w]   <= '0;
          end else begin
            way_valid[b][s][w]   <= way_valid[b][s][w] || allocated_now[b][s][w];
            way_pending[b][s][w] <= allocated_now[b][s][w] || (way_pending[b][s][w] && !filled_now[b][s][w]);
            way_count[b][s][w]   <= way_count[b][s][w] + 4'(increment[b][s][w]) - 4'(released_now[b][s][w]);
          end
        end

        if (rst || frame_start)
          way_upper[b][s] <= '1;
        else if (touch_valid[b] && touch_allocate[b] && touch_set[b] == 1'(s))
          way_upper[b][s] <= touch_upper[b];

        // A demand use marks its way. When a victim has to be taken from the
        // marked ways, the marks of every other replaceable way are cleared.
        // The marks follow the lookup by a cycle, off the stall path, and
        // only steer the choice of victims.
        if (rst || frame_start)
          way_recent[b][s] <= '0;
        else if (touch_valid[b] && touch_set[b] == 1'(s)) begin
          if (aged[b])
            way_recent[b][s] <= (way_recent[b][s] & ~touch_free[b] & ~touch_way[b]) | (touch_demand[b] ? touch_way[b] : 16'd0);
          else if (touch_allocate[b])
            way_recent[b][s] <= (way_recent[b][s] & ~touch_way[b]) | (touch_demand[b] ? touch_way[b] : 16'd0);
          else
            way_recent[b][s] <= way_recent[b][s] | touch_way[b];
        end
      end
    end
  end

  assign busy = t2_valid || |touch_valid;

endmodule
