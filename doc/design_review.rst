.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering runs
.. ---------------------------------------------------------------------------

============================
Deseronto-VRE design review
============================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below comes with
the case that fails, and every one was accepted and fixed in the plan. The
revised plan was reviewed again, and that review found the four cases S1 to
S4. Runs are named by their testbench run (+test=NAME) or by the sign-off or
project check.

The Status column gives the outcome of the covering runs made so far. The
layouts are tile run 3 and top run 13, whose RTL (commit 3f4400a) changed
the top after the freeze at 26cee1d for placed timing and port skew only.
The sign-off command read SIGNOFF PASS on tile run 3 at commit 2cb2d1d. On
top run 13 at commit a97a99e it passed 28 items in one whole run and failed
levels only, because the tile's run on record predated the top's RTL, and
levels then passed alone on the tile's run at commit 2cb2d1d. In that
whole run all twelve testbench runs pass on the RTL and on the synthesized
and final netlists, and the workload run gives 0.518 samples per tile per
cycle. The release 1.0 run at commit 1e73cda rebuilt the same layouts
from a fresh clone and read SIGNOFF PASS at both levels in one run each,
under the sign-off command's release bars, with the same figures. Commit
eec4679 then changed the top's RTL (FRAME_CYCLES and the valid outputs in
reset) and the testbench; its clean sign-off run read SIGNOFF PASS on the
tile, and the top's whole run had not ended. The clean sign-off run at
commit c23fc0c, with the same design, read SIGNOFF PASS on the tile again
and passed every item of the top's whole run but levels, which failed
because the tile's own run was made after the top's had started; every
testbench run passes there on the RTL and on both netlists, with 0.518
samples per tile per cycle. The release 1.1 run at commit 8523ae8 rebuilt
that design from a fresh clone and read SIGNOFF PASS at both levels under
the release bars, with the same figures. A row whose covering run has not been made stands as
planned.

1 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Tiles fetch a brick only when a ray waits for it. A wave of twelve
       packets touches about 600 brick pairs against 256 cache words, so
       most requests miss and wait about 100 cycles for DRAM, and the array
       falls well short of 0.5 samples per tile per cycle.
     - serious
     - Prefetch of the next brick along each axis, unpinned and behind
       demand misses. Assemblies in any order once their pairs are present.
       Bandwidth and latency in the throughput derivation.
     - workload, with fill and hit counts
     - passes on top run 13 at commit a97a99e, 0.518 after the change of
       section 3 (0.236 before), bursts counted (605) but not hits
   * - R2
     - A ray requests brick B and then terminates before B arrives. Its slot
       is freed and given to brick C, and B's voxels land in C's slot.
     - serious
     - A slot stays reserved until its delivery lands. Deliveries are matched
       by brick coordinates, and unmatched ones are dropped.
     - termination, with an assertion that no delivery overwrites another
       brick's slot
     - termination passes at commit a97a99e, and the tile asserts that a
       delivery lands only in a slot that waits for its brick (since commit
       b5f0fb6)
   * - R3
     - The stream sink holds tready low. The return chain cannot stall, so
       pixels overflow the FIFO, and brick requests queued behind them stop
       too. Identical tiles also cannot say which row a request came from.
     - serious
     - Separate request and pixel lanes, a pixel-stop bit with room for the
       round trip, and a source row raised at every hop.
     - stall
     - stall passes at commit a97a99e
   * - R4
     - Done rises while a request or read of the last packet is still out.
       The next start invalidates the cache, and the late data lands in the
       new frame.
     - serious
     - Done waits until every queue, read, assembly and streamer is empty. A
       start while busy is ignored and flagged. Tiles drop unmatched
       deliveries.
     - basic, termination, empty
     - the three runs pass at commit a97a99e
   * - R5
     - A ray leaving through the far face needs apron pairs past the end of
       the volume in DRAM, and an error response has no defined outcome.
     - serious
     - Pairs outside the volume are zeros and never read. An error fills its
       pair with zeros, sets a sticky bit, and the frame completes.
     - faces, sizes, errors
     - the three runs pass at commit a97a99e
   * - R6
     - Software writes the next frame's table during a frame. The region
       check reads the new table and skips bricks that the tiles still see
       as opaque, and a new volume address redirects later misses.
     - serious
     - Every frame register is copied at start, and the region check uses a
       zero-opacity mask of the copy.
     - empty
     - empty passes at commit a97a99e
   * - R7
     - rst_n alone is asserted with six bursts outstanding. After release the
       master expects nothing, and the next frame receives 24 stale beats.
     - serious
     - rst_n is the ARESETn of both master ports, so the SoC resets the far
       side with it. lite_rst_n is that of the slave.
     - core_reset
     - core_reset passes at commit a97a99e
   * - R8
     - The last row's return inputs must be tied and its scan chains turned
       back south, but no space was left north of that row.
     - serious
     - A 10 um channel along the north side holds the ties and the scan
       turnaround buffers.
     - floorplan check, scan shift simulation
     - passes on top run 13: the floorplan check on its placement, 228
       ties in the north channel, and 256 bits shifted through each of the
       32 chains
   * - R9
     - A one-cycle done pulse in a cycle with no lite_clk edge never sets
       irq, and a lite strobe seen for two clk cycles starts two frames.
     - minor
     - Four-phase handshakes between the clocks.
     - handshakes
     - handshakes passes at commit a97a99e
   * - R10
     - One serial divider needs 48 divisions a packet and caps the array at
       about 0.36 samples per tile per cycle.
     - minor
     - One pipelined divider per axis, at most 40 cycles a packet, with a
       descriptor queue of one entry for every tile.
     - workload, with an assertion that no free tile waits for a descriptor
     - workload passes; the descriptor-wait check of the specification,
       section 12.5, passes at TILE_ROWS 2, 3 and 4 at commit 949fac2
       (``make check-issue-slots``, 0 violating tile cycles at each size)
   * - R11
     - The kit's SRAM model ORs writes into the old word, so every first
       fill is unknown in netlist simulation.
     - minor
     - The project's own SRAM model is named as the macro's model at both
       levels.
     - netlist simulation at the top
     - passes at commit a97a99e: all twelve runs on the synthesized and
       final netlists of top run 13, from three random states and all
       ones
   * - R12
     - About 1,380 SRAM inputs need hold buffers at every corner, 3 to 8% of
       the top's area against the 7% limit.
     - minor
     - The plan clocked the SRAMs 50 ps late, which S4 showed to be wrong.
       They are now clocked about 50 ps early.
     - hold-buffer check, hold at the fast corner
     - passes on top run 13: 5.82% of cell area, sign-off hold +10.3 ps at
       the fast corner
   * - R13
     - With bumps every 40 um taken as points, the drop under the SRAM row
       reaches 2.0 to 2.5% against the top's share.
     - minor
     - The budget is split 0.6% in a tile and 2.4% in the top, with bump
       sites every 40 um on each rail.
     - IR drop at both levels
     - passes: 1.02% on VDD and 1.70% on VSS in the top (top run 13,
       commit a97a99e), 0.16% and 0.19% in the tile (tile run 3, commit
       1693152)
   * - R14
     - Registers on port paths must sit within 30 ps of their clock's mean
       arrival on ASAP7, and the plan did not say so.
     - minor
     - Stated in the physical design.
     - clock check at the top
     - passes on top run 13: 27.6 ps at the slow corner in the clocks item
       of the whole run at commit a97a99e

2 Second review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - One pixel FIFO serves all three columns. When one column's threshold
       is reached while the other two are still filling the FIFO, their
       pixels in flight overflow it.
     - serious
     - A 16-entry pixel FIFO and a stop bit for each column, with the
       threshold at the column's round trip.
     - stall
     - stall passes at commit a97a99e
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset flops of a
       running domain at any point of the cycle, so some flops are reset a
       cycle apart or not at all.
     - serious
     - Both edges of each reset pass the two-stage synchronizer.
     - handshakes, core_reset, lite_reset, both_resets, four-state reset
       check
     - the four runs pass at commit a97a99e, and the four-state check
       leaves no control output unknown after reset on top run 13
   * - S3
     - A pair that is partly outside the volume (x from 96 to 103 with
       nx = 100) is read from DRAM, and its bytes beyond the volume are
       sampled as data.
     - serious
     - The assembler sets every voxel at or above its axis length to 0.
     - faces
     - faces passes at commit a97a99e
   * - S4
     - Clocking the SRAMs late moves their capture edge after the launch of
       their input registers, which makes input hold worse, not better.
     - serious
     - The SRAMs are clocked about 50 ps earlier than the registers that
       drive their inputs, which also gives the read path time. The
       hold-buffer budget is redone in the physical design.
     - hold-buffer check, hold at the fast corner, flat timing
     - fixed: top run 13 clocks the SRAMs at 454.4 to 488.4 ps against a
       flop mean of 523.6 ps, hold buffers take 5.82% of the top's cell
       area, sign-off hold at the fast corner is +10.3 ps (commit a97a99e)
       and flat hold +5.4 ps. The records of top runs 8 to 12 give the
       earlier runs

3 Throughput change
===================

The first workload run, on commit 26eef68, gave 0.236 samples per tile per
cycle against the required 0.5, with 4,338 DRAM bursts in a frame of 33,454
cycles. R1 named a tile look-ahead with more brick slots as the fallback for
this case, and commit 198c475 takes it, together with changes to the brick
path that cut refetches and let requests merge. The changes are listed
below, and the Deseronto-VRE specification, sections 3, 4 and 11, gives
them in full.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Unit
     - Before
     - After
   * - Brick slots
     - three
     - five (BRICK_SLOTS)
   * - Tile requests
     - only for a ray that waits for its brick
     - also for the brick 8 steps ahead of a ray, into spare slots only,
       and not for a nearly opaque ray
   * - Descriptors
     - one packet a tile, the next sent after its eighth pixel
     - a second descriptor held while the packet drains, sent once four of
       its pixels are back, idle tiles first
   * - Leaps
     - up to 4 steps within an empty brick
     - up to 16 steps within an empty region
   * - Request queue
     - 3 x TILE_ROWS x 3 entries, merging until assembly starts
     - BRICK_SLOTS x TILE_ROWS entries a column, merging until the image
       is complete
   * - Assembly order
     - any order once the pairs are present
     - nearest ready entry by depth along the step
   * - Prefetch
     - neighbours of every lookup, behind demand misses
     - neighbours of the latest demand, in cycles with no demand to issue
   * - Replacement
     - free choice among unpinned ways
     - ways no demand has used since the set was aged, in round-robin order

The same commit with three, four and five slots gave 0.437, 0.498 and 0.524
and read 621 to 623 bursts a frame. Most of the gain therefore comes from
the changes other than the slot count, and five slots are the least that
meet the requirement.
Layout timing of the changed RTL has not been measured.

This change got the same review as the plan, by a reviewer who had no part
in it and read only the requirements and the specification. Its findings
are listed below. C2 was traced through the request queue's RTL and holds as
built, and the specification now states the order. The others stand as
listed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 29 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Two more slots and the waiting descriptor add about 2,600 flip-flops
       and wider bank multiplexers to a tile, so at 68% utilization the
       tile no longer fits in 80 x 80 um, and the block and its cell count
       grow past the planned figures.
     - serious
     - Synthesize both levels again, size the tile at 68% from the new
       count, and restate the outline and the cell count of section 11.6.
     - tile and top layout runs on the five-slot RTL
     - measured: tile run 3 is 92.448 x 92.340 um at 68% (27,568 cells),
       and top run 13 is 317.142 x 486.000 um (365,704 cells at
       synthesis). The specification's outline and count follow
   * - C2
     - A request merges into an EMPTY entry in the cycle that the entry is
       taken for delivery, misses the mask that goes north, and its slot
       waits forever.
     - serious
     - None needed. The entry closes in the cycle it is picked, and the
       delivery reads its mask a cycle later, so a merge in the picking
       cycle is in the mask and none can follow.
     - empty run; no directed run at every cycle offset yet
     - holds
   * - C3
     - The termination run uses thresholds of 1,000 to 2,000, at which
       every ray counts as nearly opaque, so no look-ahead request is made
       and R2's case for a look-ahead slot is never reached.
     - minor
     - Add a termination frame with a high threshold and a long DRAM
       latency, and the assertion that R2 names.
     - termination run
     - open
   * - C4
     - A ray's look-ahead brick from the previous packet can reserve a slot
       in the first cycles of the next packet, and DRAM is read for nothing.
     - minor
     - Clear every look-ahead when a packet starts.
     - workload run (throughput only, pixels are unaffected)
     - open
   * - C5
     - A demand lookup that finds its pair already queued for prefetch waits
       behind every later demand miss, because prefetch bursts issue last.
     - minor
     - Move such a pair to its bank's demand queue.
     - workload run (throughput only)
     - open
   * - C6
     - The last packet of a frame can go to a tile that still runs half a
       packet while other tiles fall idle, which costs up to about 750
       cycles at the end of a frame.
     - minor
     - Send the last 3 x TILE_ROWS descriptors of a frame to idle tiles
       only.
     - workload run (throughput only)
     - open
