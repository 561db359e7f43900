.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and protocols at the boundary
.. ---------------------------------------------------------------------------

========================
Deseronto-VRE interface
========================

This document gives what is seen at the ports of vre_top and vre_tile and in
the register map. Pixel arithmetic, message formats and the DRAM layout are
in the Deseronto-VRE specification (sections 6 to 8), and the integration
rules in the Deseronto-VRE integration notes.

1 Block ports
=============

The ports of vre_top are listed below. Every port is a scalar or a packed
vector, active high unless its name ends in ``_n``. The clock column names
the clock against which the port is timed.

==============  ===  =====  ========  ==========================================================
Port            Dir  Width  Clock     Meaning
==============  ===  =====  ========  ==========================================================
clk             in   1      clock     core clock, 1.35 GHz, source of lite_clk
lite_clk_en     in   1      clk       enable of the lite_clk gate, high every second cycle
rst_n           in   1      async     core reset, ARESETn of m_axi and m_axis
lite_rst_n      in   1      async     lite reset, ARESETn of s_axil
m_axi_araddr    out  40     clk       byte address of a burst, bits [6:0] 0 whenever arvalid is 1
m_axi_arlen     out  8      clk       always 3 (four beats)
m_axi_arsize    out  3      clk       always 5 (32 bytes a beat)
m_axi_arburst   out  2      clk       always 1 (INCR)
m_axi_arvalid   out  1      clk       read address valid
m_axi_arready   in   1      clk       read address ready
m_axi_rdata     in   256    clk       read data, byte 0 of the beat in bits [7:0]
m_axi_rresp     in   2      clk       read response, any value but 0 is an error
m_axi_rlast     in   1      clk       last beat of a burst
m_axi_rvalid    in   1      clk       read data valid
m_axi_rready    out  1      clk       read data ready
m_axis_tdata    out  64     clk       pixel, see section 3
m_axis_tvalid   out  1      clk       pixel valid
m_axis_tready   in   1      clk       pixel ready
m_axis_tlast    out  1      clk       last pixel of the frame
s_axil_awaddr   in   8      lite_clk  write byte address
s_axil_awvalid  in   1      lite_clk  write address valid
s_axil_awready  out  1      lite_clk  write address ready
s_axil_wdata    in   32     lite_clk  write data
s_axil_wstrb    in   4      lite_clk  byte enables
s_axil_wvalid   in   1      lite_clk  write data valid
s_axil_wready   out  1      lite_clk  write data ready
s_axil_bresp    out  2      lite_clk  0 OKAY, 2 SLVERR
s_axil_bvalid   out  1      lite_clk  write response valid
s_axil_bready   in   1      lite_clk  write response ready
s_axil_araddr   in   8      lite_clk  read byte address
s_axil_arvalid  in   1      lite_clk  read address valid
s_axil_arready  out  1      lite_clk  read address ready
s_axil_rdata    out  32     lite_clk  read data
s_axil_rresp    out  2      lite_clk  0 OKAY, 2 SLVERR
s_axil_rvalid   out  1      lite_clk  read data valid
s_axil_rready   in   1      lite_clk  read data ready
irq             out  1      lite_clk  frame done interrupt, level
scan_en         in   1      clk       scan shift enable
test_mode       in   1      clk       test mode, opens clock gates, bypasses reset synchronizers
scan_in         in   32     clk       scan chain inputs
scan_out        out  32     clk       scan chain outputs
==============  ===  =====  ========  ==========================================================

Scan chains 0 to 23 run through the tile columns, eight to a column (chains
8c to 8c+7 through column c), and chains 24 to 31 through the top. The
chains exist only after scan insertion, and the RTL drives scan_out with 0.

2 AXI4 read master
==================

The read master fetches brick pairs of the volume and the two region tables.
Every burst is four beats of 32 bytes at a 128-byte aligned address, so one
burst carries exactly one brick pair or 128 bytes of a region table. The port
has no ID, lock, cache, protection, QoS or region signals, and the
interconnect supplies its own values for them.

The master keeps the following rules.

* At most 16 bursts are outstanding. A burst is outstanding from its address
  handshake until the handshake of its beat with rlast.
* Responses are expected in the order of the addresses, as for a single ID.
* arvalid, once high, stays high with a stable address until arready.
* rready can be low in any cycle. The DRAM side must hold rvalid and the beat
  until rready.
* A burst with rresp other than 0 on any beat is an error. For a brick pair
  all 128 bytes are taken as 0, the pair counts as present, and
  STATUS.axi_error is set. For a region table burst its 128 bytes are taken
  as 0 and STATUS.axi_error is set. The frame completes in both cases. Pixels
  of a frame with a region table error are not specified.
* Pairs that lie outside the volume are never read.
* arvalid is 0 at every clk edge at which rst_n is low, because rst_n holds
  the port low directly, and stays 0 until the core has left reset. rready
  is 0 while the core is in reset. Since rst_n is also the ARESETn of this
  port, no response to a burst issued before the reset may arrive after
  it.

At every start both region tables are read, 32 bursts each from
REGION_MIN_ADDR and REGION_MAX_ADDR, before any brick pair. Brick pairs are
then read in any order, demand misses before prefetches.

3 AXI4-Stream pixel output
==========================

Every ray of the frame leaves as one transfer of the AXI4-Stream master. The
layout of m_axis_tdata is given below.

=======  ======  =========================================
Bits     Field   Meaning
=======  ======  =========================================
[7:0]    R       red, rounded to 8 bits
[15:8]   G       green
[23:16]  B       blue
[31:24]  A       opacity
[41:32]  x       pixel column, 0 to width - 1
[47:42]  unused  0
[57:48]  y       pixel row, 0 to height - 1
[63:58]  unused  0
=======  ======  =========================================

A frame sends exactly width x height transfers, one for each pixel, in an
order that is not specified. Pixels carry their coordinates, so the sink must
place them by x and y. m_axis_tlast is 1 on the frame's last transfer (the
width x height-th) and 0 on every other. tvalid, once high, stays high with
stable tdata and tlast until tready. There is no tkeep, tstrb, tid, tdest or
tuser signal, and every byte of tdata is valid. tvalid is 0 at every clk
edge at which rst_n is low, because rst_n holds the port low directly, and
stays 0 until the core has left reset.

4 AXI4-Lite slave
=================

The slave runs on lite_clk. Addresses are byte addresses, and bits [1:0] of
awaddr and araddr are ignored. The slave keeps the following rules.

* One write and one read can be in progress at a time. A write is taken when
  both its address and its data are present, and awready and wready may rise
  in either order or together. A new write is not taken until bvalid and
  bready have met.
* s_axil_wstrb is honoured. A byte whose strobe is 0 keeps its old value, and
  a write-1-to-clear bit or the start bit acts only when its byte strobe is 1.
* Writes to an unmapped or read-only address change nothing and return
  SLVERR. Reads of an unmapped address return 0 with SLVERR. Every other
  access returns OKAY.
* A write is accepted in the lite_clk cycle of the later of its address and
  data handshakes and acts at the end of the next cycle, at the edge at
  which bvalid rises. A read returns the register contents of the cycle in
  which its address is accepted, before any update at the end of that
  cycle.
* bvalid and rvalid are 0 at every lite_clk edge at which lite_rst_n is
  low, because lite_rst_n holds them low directly. awready, wready and
  arready are 0 while the slave is in reset.
* rvalid rises in the cycle after the read's address handshake, and bvalid
  in the second cycle after the later of the write's two handshakes.
  arready, or awready and wready, are high again in the cycle after the R or
  B handshake.
* irq is STATUS.done AND IRQ_ENABLE.done. It is driven from a lite_clk
  register and follows those two bits by at most one lite_clk cycle.

5 Registers
===========

The registers are 32 bits wide. Unused bits read 0 and ignore writes. Every
register that a frame reads (0x10 to 0x74 and the table) is copied into the
core when it takes a start, so a write during a frame reads back at once but
acts only from the next start. The register map is given below, with reset
values for TILE_ROWS = 3. lite_rst_n resets every register to the value
shown, except FRAME_CYCLES, which is held in the core and reset by rst_n.

=======  ==================  ======  ==========  ======================================================
Offset   Name                Access  Reset       Fields
=======  ==================  ======  ==========  ======================================================
0x00     CONTROL             W       0x00000000  [0] start, write 1 to start a frame, reads 0
0x04     STATUS              R/W1C   0x00000000  busy, done and sticky flags, see below
0x08     IRQ_ENABLE          RW      0x00000000  [0] done, enables irq
0x0C     FRAME_CYCLES        RO      0x00000000  [31:0] clk cycles of the last completed frame
0x10     VOLUME_DIM          RW      0x00000000  [8:0] nx, [18:10] ny, [28:20] nz, each 2 to 256
0x14     IMAGE_DIM           RW      0x00000000  [9:0] width, [25:16] height
0x18     THRESHOLD           RW      0x00000000  [11:0] termination opacity
0x1C     PARAMS              RO      0x00000303  [7:0] TILE_ROWS, [15:8] columns (3)
0x20     ORIGIN_X            RW      0x00000000  [23:0] signed, 12 fraction bits
0x24     ORIGIN_Y            RW      0x00000000  [23:0] signed, 12 fraction bits
0x28     ORIGIN_Z            RW      0x00000000  [23:0] signed, 12 fraction bits
0x30     U_X                 RW      0x00000000  [15:0] signed, 12 fraction bits, step per pixel column
0x34     U_Y                 RW      0x00000000  [15:0] as U_X
0x38     U_Z                 RW      0x00000000  [15:0] as U_X
0x40     V_X                 RW      0x00000000  [15:0] signed, 12 fraction bits, step per pixel row
0x44     V_Y                 RW      0x00000000  [15:0] as V_X
0x48     V_Z                 RW      0x00000000  [15:0] as V_X
0x50     STEP_X              RW      0x00000000  [15:0] signed, 12 fraction bits, step between samples
0x54     STEP_Y              RW      0x00000000  [15:0] as STEP_X
0x58     STEP_Z              RW      0x00000000  [15:0] as STEP_X
0x60     VOLUME_ADDR_LO      RW      0x00000000  [31:7] address bits [31:7], [6:0] read 0
0x64     VOLUME_ADDR_HI      RW      0x00000000  [7:0] address bits [39:32]
0x68     REGION_MIN_ADDR_LO  RW      0x00000000  as VOLUME_ADDR_LO, minimum table
0x6C     REGION_MIN_ADDR_HI  RW      0x00000000  as VOLUME_ADDR_HI
0x70     REGION_MAX_ADDR_LO  RW      0x00000000  as VOLUME_ADDR_LO, maximum table
0x74     REGION_MAX_ADDR_HI  RW      0x00000000  as VOLUME_ADDR_HI
0x80+4i  TABLE[i]            RW      0x00000000  [7:0] R, [15:8] G, [23:16] B, [31:24] A, i = 0 to 16
=======  ==================  ======  ==========  ======================================================

Offsets 0x2C, 0x3C, 0x4C, 0x5C, 0x78, 0x7C and 0xC4 to 0xFC are unmapped.
The signed fields read back as written, and the bits above them read 0. Software must
keep every field within the ranges below, and the testbench never writes
other values. The pixels of a frame started with a value out of range are not
specified.

* nx, ny and nz from 2 to 256.
* width a multiple of 4 from 4 to 1020, height a multiple of 2 from 2 to 1022.
* STEP_X, STEP_Y and STEP_Z not all 0.
* Address bits [6:0] are not stored, so every table and the volume start on a
  128-byte boundary.

The STATUS fields are listed below. A sticky bit is set by its event and
cleared only by writing 1 to it or by lite_rst_n.

===  =============  ======  ============================================================
Bit  Name           Access  Meaning
===  =============  ======  ============================================================
0    busy           RO      a start is pending or a frame is running in the core
1    done           W1C     sticky, set when a frame completes
2    start_ignored  W1C     sticky, set by a start written while busy
3    axi_error      W1C     sticky, set by a read burst with an error response
===  =============  ======  ============================================================

busy rises at the edge at which the start write acts, and falls at the edge that sets done, so a completed frame
never reads as busy 0 and done 0. It reads 0 while the core is in reset, unless a start is pending.
A start does not clear done, start_ignored or axi_error. With the core out
of reset, the frame's first region-table burst raises m_axi_arvalid exactly
4 lite_clk cycles (8 clk cycles) after the edge at which the start write
acts. STATUS.done is set within the bound given in the Deseronto-VRE
specification, section 2. STATUS.axi_error is set at most 3 lite_clk
cycles after the handshake of the rlast beat of a burst with an error
response on any beat. The beats between the error and rlast are paced by
the DRAM side, so no bound from the error beat itself is given.

FRAME_CYCLES counts clk cycles from the cycle in which the frame's first
descriptor enters a column bus up to and including the cycle in which its
last pixel is accepted on m_axis. It is updated when a frame completes and
keeps the previous frame's value while a frame runs. The testbench uses it for the
throughput figure and does not check it to the cycle.

6 Concurrent events
===================

Where two requests can meet on one address or resource, the outcome is given
below. Where the table says the order is free, any order is correct and the
testbench must accept every one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Tiles of one or more columns request the same brick before its
       assembly starts
     - The requests are merged into one entry. One assembly serves every
       tile that asked, and the brick leaves on every addressed column in
       the same cycle, with the mask of the requesting rows.
   * - A tile requests a brick whose entry is still open, because the last
       voxels of its image are not yet written
     - The request is merged, and the brick reaches that tile with the
       others.
   * - A tile requests a brick whose image is complete
     - The request makes a new entry and gets its own assembly.
   * - A DESC reaches a tile whose packet is still running
     - The tile stores it, and the new packet starts after the running
       packet's eighth pixel has left the tile.
   * - Requests arrive from all three columns in one cycle
     - All three are taken. The request queue never refuses one.
   * - A fill and an assembly read want the brick-cache SRAMs in one cycle
     - The fill is written, and the assembly read waits one cycle.
   * - A lookup finds its pair already being fetched, by a miss or a
       prefetch
     - It waits for that fill. The pair is not read twice.
   * - A demand miss and a prefetch are both ready to issue
     - The demand miss issues first. A prefetch that finds the prefetch
       queue full is dropped.
   * - A brick arrives at a tile that has no slot waiting for it
     - The tile drops it.
   * - A tile has its own return item, and an item from the north arrives
       on the same lane
     - The forwarded item goes first, and the tile inserts its own in the
       first empty slot of that lane.
   * - The pixel FIFO of one column fills while the others have room
     - Only that column's stop bit is raised. Its tiles hold new pixels,
       pixels already on the chain are stored, and brick requests keep
       moving in every column.
   * - Pixels of different columns, or of different tiles of a column, are
       ready together
     - The order is free. The stream output takes the three column FIFOs in
       turn, and each pixel carries its coordinates.
   * - CONTROL.start is written while STATUS.busy reads 1
     - The start is ignored and STATUS.start_ignored is set. busy is taken
       as a read accepted in the cycle at whose end the write acts would
       return it.
   * - A start write acts at the end of the cycle in which done is set
     - busy still reads 1 in that cycle, so the start is ignored and
       STATUS.start_ignored is set.
   * - CONTROL.start is written while the core is in reset
     - The start is held and taken when the core leaves reset.
   * - A frame register or table entry is written during a frame
     - The frame keeps its copy. The new value reads back at once and acts
       from the next start.
   * - A read of AXI4-Lite is accepted in the cycle in which a write to the
       same address is accepted, or in the cycle after
     - The read returns the value from before the write.
   * - A write of 1 to STATUS.done acts at the end of the cycle in which
       done is set
     - done wins and reads 1 afterwards. The same holds for start_ignored
       and axi_error against their own events.
   * - An error response on a pair that queued assemblies need
     - Every assembly that uses the pair sees zeros, and the pair stays in
       the cache as zeros for the rest of the frame unless it is replaced.

7 Tile ports
============

The ports of vre_tile are listed below. The tile has no parameters. Every
port is timed against clk, and each group on the north edge repeats the
offsets and order of its partner on the south edge.

================  ===  =====  =====  ==================================================
Port              Dir  Width  Edge   Meaning
================  ===  =====  =====  ==================================================
clk               in   1      south  core clock, at the middle of the edge
bus_in_valid      in   1      south  a bus beat is present
bus_in_kind       in   2      south  message kind
bus_in_mask       in   4      south  destination rows, bit 0 is this tile
bus_in_index      in   2      south  beat number within the message
bus_in_tag        in   20     south  descriptor pixel or brick coordinates
bus_in_data       in   256    south  beat payload
bus_in_stop       in   1      south  pixel-stop level of the column
bus_in_reset      in   1      south  core reset level
bus_out_*         out  same   north  as bus_in_*, registered, mask shifted right by one
ret_in_req_valid  in   1      north  a brick request is present
ret_in_req_brick  in   18     north  requested brick {bz, by, bx}
ret_in_req_row    in   2      north  rows between the source tile and this one
ret_in_pix_valid  in   1      north  a pixel is present
ret_in_pix_data   in   52     north  pixel {y, x, A, B, G, R}
ret_in_pix_row    in   2      north  rows between the source tile and this one
ret_out_*         out  same   south  as ret_in_*, registered
scan_in_data      in   8      south  scan chain inputs
scan_in_en        in   1      south  scan_en of the top
scan_in_test      in   1      south  test_mode of the top
scan_out_data     out  8      north  scan chain outputs
scan_out_en       out  1      north  buffered scan_in_en
scan_out_test     out  1      north  buffered scan_in_test
================  ===  =====  =====  ==================================================

The tile keeps these timing rules at its boundary, so that a hop between
tiles is one register to register path across a channel.

* Every bus_in port goes straight into a register, and every bus_out and
  ret_out port is driven straight from a register.
* A ret_in port passes at most the forwarding multiplexer and the row
  increment before its ret_out register.
* scan_out_en and scan_out_test are buffered copies of scan_in_en and
  scan_in_test, with no register. scan_in_test is the tile's own test_mode.
* A tile consumes a bus message when valid is 1 and bit 0 of its registered
  mask is 1. bus_out_mask is {0, mask[3:1]}.
* A tile adds 1 to the row field of every return item that it forwards, and
  inserts its own items with row 0. At the top, the row field is therefore
  the source tile's row, counted from 0 at the row next to the strip.
* The return inputs of the last row are tied to 0 in the north channel.

A tile takes and sends messages by the rules below, on which the top
relies.

* A tile holds one running packet and at most one waiting descriptor. A
  DESC may reach a tile that holds no packet, or that holds a running packet
  and no waiting descriptor, and must never reach a tile that holds both.
  The top counts a packet as held until its eighth pixel reaches the top.
* The waiting packet starts once every pixel of the running packet has left
  on ret_out_pix, so the pixels of a tile's packets leave in packet order.
  Of the rays that are finished when the tile's pixel register is free, the
  lowest index leaves first.
* A tile has five brick slots, and every request that it sends reserves one
  until the BRICK or EMPTY message for that brick lands. It therefore has at
  most five requests unanswered, and the top must answer every one.
* A request names the brick that an active ray is in, or the brick 8 steps
  on from an active ray's position at its latest issue slot. It never names a brick for which the tile
  holds a reserved slot, nor a brick in the region of an EMPTY brick that
  the tile holds.
* A BRICK or EMPTY message that matches no slot waiting for that brick is
  dropped, and changes nothing in the tile.
* A FRAME message clears every slot, every ray and a waiting descriptor.
