==============================
Deseronto-VRE physical design
==============================

1 Floorplan
===========

The block is a rectangle of 317.142 x 486.000 um (154,131 um2) on the ASAP7
PDK, in top run 13. A strip 169.01 um high runs along the south edge and
holds the top's logic and all ten SRAMs. The tiles stand above it in three
columns of TILE_ROWS = 3 tiles, with plain channels of at most 10 um between
the columns (9.936 um), between the rows (9.99 um), between the strip and
the first row, and along the west, east and north sides. Every interface
and the clock enter on the south edge.

The ten SRAMs (fakeram_256x128, 16.72 x 84 um) stand in one row across the
strip, 167 um of its width, with their pins facing a logic channel. The AXI4
and AXI4-Stream logic lies between the south edge and the SRAM row. The
assembler, scheduler and streamers lie between the SRAM row and the first
tile row, each streamer under its own column.

The outline follows from the tile, the channels and the strip. The plan
took a tile of 80 x 80 um, four rows and a strip of 120 um, which gave
3 x 80 + 4 x 10 = 280 um by 120 + 4 x 80 + 5 x 10 = 490 um. The built block
has three rows of the five-slot tile of section 2 (92.448 x 92.340 um) and
the strip that the top's own cells need, 49 um higher than planned. The
Deseronto-VRE top-level layout, section 2, derives the outline of top
run 13 from the floorplan rules.

The regions of the block are listed below.

===================  ==================  =====================================================
Region               Size                Contents
===================  ==================  =====================================================
South strip          317.142 x 169.01    AXI4 read master, stream output, SRAM row, assembler,
                                         scheduler, streamers, collectors, lite registers
Tile array           3 x TILE_ROWS       identical tiles, each on its own clock buffer
Vertical channels    9.936 um wide       clock trunks and scan returns, no cells
Horizontal channels  9.99 um high        bus and return hops, one clock buffer under each tile
North channel        9.99 um high        ties of the last row's return inputs, scan turn-back
===================  ==================  =====================================================

Rows in the vertical channels are too short for taps, so these channels
carry wires only. Nothing of the top routes over a tile. The column bus and
the return chain cross each horizontal channel as straight 9.99 um wires,
because a tile's in and out pins stand at the same offsets on its two
edges.

The tiles route signals on M2 to M6, with M1 inside the cells, and their
power pins are their M6 straps. The top routes signals on M2 to M7, and
carries power on M7 to M9, with M8 and M9 as the mesh.

2 Tile
======

2.1 Size
--------

The tile's core is sized from its synthesized area at a starting
utilization of 68%. Every flop is counted at the area of its scan twin,
which it takes after the floorplan, so that the 68% holds once scan is in.
The core is made as near square as whole rows (0.27 um) and sites
(0.054 um) allow, and a margin of 1.08 um (four rows) is kept on every side
for the pins.

The derivation for the tile of section 8 is given below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Synthesized cells                  27,568, of which 9,368 flops, 542 gates
Synthesized area                   4,851.7 um2
Area with scan twins               5,534.6 um2
Core area at 68%                   8,139 um2
Rows                               334 (90.180 um)
Sites                              1,672 (90.288 um)
Die                                92.448 x 92.340 um, 8,536.6 um2
Die area goal at RTL freeze        at most 8,540 um2
Aspect                             1:1.001 (limit 1:1.2)
=================================  ==========================================

The five brick slots and the deeper pipeline of section 8.2 took the tile
from 19,120 to 27,568 synthesized cells, and its side from 75.7 um to
92.4 um.

2.2 Pins
--------

The tile's ports are found by name and placed on two edges. The south edge
takes bus_in_*, ret_out_*, scan_in_* and clk. The north edge takes bus_out_*,
ret_in_* and scan_out_*. Each in port and its out twin (bus_in_data[5] and
bus_out_data[5], ret_out_pix_row[1] and ret_in_pix_row[1], scan_in_en and
scan_out_en) stand at the same x offset, so the groups keep the same order on
both edges.

The edge is cut into one slot for every pair, every scan chain and the clock
(374 slots). The edge less 2 um at each corner is shared out among the slots
in whole M5 tracks (0.048 um). At three tracks or more every pin stands on
M5 with a free track beside it, and below three the pins alternate between
M3 and M5. The tile of section 8 gives four tracks (0.192 um). The slots are
filled as follows.

=========================  =========================================================
Slots                      Contents
=========================  =========================================================
Middle slot                clk on the south edge, empty on the north edge
Middle of stripe k of 8    scan_in_data[k] and scan_out_data[k], k = 0 to 7
All others, west to east   bus fields (valid, kind, mask, index, tag, data, stop,
                           reset), then scan_in_en/scan_out_en and
                           scan_in_test/scan_out_test, then the return chain
                           (req_valid, req_brick, req_row, pix_valid, pix_data,
                           pix_row), each bus in ascending bit order
=========================  =========================================================

2.3 Taps and routing layers
---------------------------

Tap cells stand at both ends of every row and on a 25 um grid between them,
alternate rows taking alternate grid points. Sign-off found every cell
within the kit's 30 um of a tap on both of its wells. The flow routes
signals on M2 to M6 and the clock on M4 to M6. Nothing of the tile is drawn
on M7 or above.

3 Power grid
============

The static IR drop of each rail is held to 3% of the supply, shared out as
0.6% inside a tile and 2.4% in the top, because the two drops add. The top
feeds its mesh from bump sites every 40 um on each rail.

The tile's grid is listed below. The M6 straps are the tile's power pins. The
top joins them from its M7 straps, so a tile needs no ring and draws no metal
above M6.

=========  ==========  =========  =========  ===============================
Layer      Direction   Width      Pitch      Use
=========  ==========  =========  =========  ===============================
M1         horizontal  0.018 um   0.27 um    rails under the cells
M2         horizontal  0.018 um   0.27 um    rails over M1, vias down to M1
M5         vertical    0.120 um   2.16 um    straps, via stacks to every M2 rail
M6         horizontal  0.288 um   4.32 um    straps and power pins
=========  ==========  =========  =========  ===============================

The M5 pitch was first 4.32 um. The flow's own analysis, with power at the
slow corner and the flow's default switching activity (48 mW on the
three-slot tile), read a worst drop of 33 mV on VDD (5.3%) there, in the
northern half of the tile. At 2.16 um the worst drop fell to 12.7 mV (2.0%).

Sign-off feeds each net over its 21 M6 pin shapes and takes the power of the
workload run on the final netlist at the typical corner. The whole sign-off
run on tile run 3 at commit 1693152 reads 11.4 mW and the worst static drop
listed below. The top's sign-off takes each tile at the same 11.4 mW.

=========  ============  =================  ==========
Net        Worst drop    Share of 0.70 V    Limit
=========  ============  =================  ==========
VDD        1.11 mV       0.16%              0.6%
VSS        1.32 mV       0.19%              0.6%
=========  ============  =================  ==========

The flow's analysis of the same layout reads 9.4 mV on VDD (1.5%) at 70 mW,
six times the workload's power, so its figure is only a guide to where the
drop lies. The grid was left as it is.

4 Clocking
==========

The block has one clock pin, at the middle of the south edge. Trunks rise in
the vertical channels to a buffer in the horizontal channel under each tile,
which drives the tile's clk pin at the middle of its south edge. Each tile
builds its own tree from that pin.

The budget of the clock is given below. The insertion delay is counted from
the block's clock pin to every flop and SRAM clock pin. The 650 ps cap comes
from the scan converter and display engine beside the block, which balance to
that figure.

==================================  ==============  ===================  ===========
Item                                Budget          Measured at SS       Run
==================================  ==============  ===================  ===========
Trunk, block pin to tile pin        about 250 ps    341.3 to 359.0 ps    top run 13
Tile tree, tile pin to flops        about 150 ps    219.0 ps mean        tile run 3
Insertion delay                     650 ps at most  587.5 ps             top run 13
Skew across the array               120 ps at most  95.5 ps              top run 13
Skew inside one tile                30 ps           32.3 ps              tile run 3
Neighbouring tiles' mean arrivals   40 ps           17.7 ps at the pins  top run 13
Port registers from the mean, tile  30 ps           13.3 ps              tile run 3
Port registers from the mean, top   30 ps           27.6 ps              top run 13
Clock slew at registers, TT         60 ps           35.8 ps, 43.4 ps     tile run 3,
                                                                         top run 13
==================================  ==============  ===================  ===========

The trunk figures are the tile clock pins on the global routes after the
flow's tile clock balance, and the spread between any two tile pins bounds
the difference between neighbouring tiles. Insertion delay and skew come
from the project's clock check on the final layout, and the port register
and slew figures from the clocks item of the sign-off command (whole runs
at commits 1693152 for the tile and a97a99e for the top).

The tile tree is built with LVT buffers (BUFx4, BUFx8 and BUFx12) under a
skew limit of 30 ps. In the five-slot tile it came out about 70 ps over its
150 ps budget, with its latest flop at 232.5 ps. Its skew came out 2.3 ps
over the tile's budget of 30 ps, which the array's 120 ps absorbs. The
trunks came out about 100 ps over their budget, because the top's tree
brings the tile flops level with the strip's registers rather than keeping
the tile pins early. The latest flop of the block is still 62.5 ps inside
the 650 ps cap.

The SRAM clock pins are joined to the register tree after it is built, about
50 ps earlier than the registers that drive their inputs. Their inputs then
have 50 ps more for hold, which spares most of the hold buffers that 1,380
SRAM inputs would need, and the read path gains 50 ps after the SRAM's 240 ps
clock-to-output. The inputs' setup pays the 50 ps from its own slack.

5 Timing budgets
================

5.1 Hop between tiles
---------------------

Every bus_out and ret_out port is driven from a flop, and every bus_in port
goes straight into a flop. A hop is therefore a flop in one tile, its output
buffer, 10 um of channel, the input buffer and a flop in the neighbouring
tile. The figures of the hop are listed below, at the slow corner for setup
and the fast corner for hold.

==================================  =========  ===========================================
Item                                Value      Source
==================================  =========  ===========================================
Period                              740.7 ps   specification
Setup uncertainty                   22 ps      specification
Hold uncertainty                    10 ps      specification
Channel wire, 10 um of M5           3 ps       19 ohm/um and 0.17 fF/um, pin loads
Skew of neighbouring tiles          40 ps      estimate: one trunk step of 85.6 um (20 ps)
                                               and 5% of a 400 ps path from the block pin
Flop and output buffer, fast        44 ps      SDFHx1 and BUFx4 into 5 fF
Flop and output buffer, slow        87 ps      SDFHx1 and BUFx4 into 5 fF
==================================  =========  ===========================================

For setup, the period less uncertainty, channel and skew leaves
740.7 - 22 - 3 - 40 = 675.7 ps, which is split evenly between the sending
tile (flop to pin) and the receiving tile (pin to flop), 337.8 ps each. Each
tile's port delay is the other side's half with the channel and the skew
added, 337.8 + 3 + 40 = 380.8 ps, for inputs and outputs alike.

For hold, a tile's outputs must keep their old value until 30 ps after the
tile's mean clock arrival, and its hold check adds the 10 ps uncertainty, so
nothing changes before 40 ps. The flop and output buffer take 44 ps at the
fast corner, so outputs need no hold buffers. The receiving tile's mean
arrival may be up to 40 ps later, so its inputs can change at its own mean
arrival and no earlier. Its input delay is therefore 0 ps at minimum.

The budgets of every port are listed below. All count from the mean clock
arrival at the tile's registers (at_mean_arrival in the constraints).

==================================  ==========  ==========  ==================================
Ports                               Max         Min         Mode
==================================  ==========  ==========  ==================================
bus_in_*, ret_in_*, scan_in_data*   380.8 ps    0 ps        func and shift
bus_out_*, ret_out_*,               380.8 ps    -30 ps      func and shift
scan_out_data*
scan_in_en, scan_in_test            held low    held low    func
scan_in_en, scan_in_test            held high   held high   shift
scan_out_en, scan_out_test          constant    constant    func and shift
==================================  ==========  ==========  ==================================

The shift mode keeps the functional hop budgets. A hop's delays do not depend
on the period, and its hold check is the same in both modes.

Flat timing of top run 13 reads the worst paths across a tile edge listed
below, func mode. Each is a hop between a streamer or collector in the strip
and a tile of row 0.

=======  ======  =========  =====================================================
Check    Corner  Slack      Path
=======  ======  =========  =====================================================
setup    slow    +76.0 ps   column 1 streamer bus_data[113] to the tile's bus stage
hold     fast    +28.7 ps   tile (row 0, column 2) ret_out_req_brick[5] to the
                            column 2 collector
=======  ======  =========  =====================================================

5.2 Scan controls
-----------------

scan_in_en and scan_in_test pass each tile on buffered feedthroughs, so a
column's controls cross every tile of the column without a register. Sign-off
holds them low in the functional mode and high in the shift mode. The flow
times them against the whole period inside the tile (port delays of 0 ps),
so that the enable tree is built and sized and the shift paths get hold
repair at the functional clock. The path through a whole column is the top's
to time.

6 Scan
======

Every flop of a tile is a mux-scan flop (SDFH), and every clock gate takes
scan_in_test on its test enable, so all gates are open in shift mode. A tile
holds eight chains, and each runs from its scan_in_data pin on the south
edge to its scan_out_data pin on the north edge. The column's eight chains
run north through all its tiles and turn back south in the north channel and
a vertical channel. The top adds eight chains of its own, for 32 in all. A
tile chain holds 1,171 flops, so a column chain of three tiles holds 3,513
(project scan check on top run 13).

The chains are built in three steps, listed below.

=====================  ===================  ============================================
Step                   When                 What
=====================  ===================  ============================================
Swap                   after the floorplan  each flop rebuilt as its scan twin under its
                                            own name, SE on scan_in_en, clock gates' SE
                                            on scan_in_test
Stitch                 after global         flops split west to east into eight stripes
                       placement            of equal count, each ordered south to north,
                                            with a buffer at each end's port
Reorder                after the tree       inside each chain, flops of one clock leaf
                                            kept together, leaves south to north
=====================  ===================  ============================================

ASAP7's scan flop has only an inverted output, so every chain inverts at
each flop, and a shift simulation must allow for that. The reorder keeps most
shift paths on one leaf of the tree, where they share their clock up to the
leaf buffer. In tile run 1 the chains needed 257 hold buffers after the
tree, against 1,852 in an earlier run whose chains were stitched by location
alone.

7 Flow
======

The flow is OpenROAD-flow-scripts with the project's own scripts as hooks,
run one stage at a time from the Makefile. The tools behind each step are
given in tools/README.rst.

Each stage saves its database in build/LEVEL/results and a DEF copy in
build/LEVEL. Beside each saved database stands a digest of the stage's
inputs (their contents, the previous stage's digest and the tool versions).
A stage runs again only where that digest changes or its database is
missing, so a change reruns its own stage and every later one, and no file
date is read. The stages are listed below.

==============  ==========================================  ======================
Stage           Work                                        Saved
==============  ==========================================  ======================
synth           synthesis at the slow corner                synth.v
floorplan       outline, pins, scan swap, taps, grid        2_floorplan.odb
place           global placement, scan stitch, repair,      3_place.odb
                detailed placement
cts             tree, scan reorder, port budgets on the     4_cts.odb
                tree, setup and hold repair
route           global route and repair, detailed route     5_route.odb
gds             fill, final report, GDS merge               6_final.gds
==============  ==========================================  ======================

The flow repairs at two corners (slow and fast) with a hold margin of 6 ps,
because hold inside a block read 4 to 6 ps worse in flat timing than alone.
After the tree the constraints are read again with the tree marked as built,
so that port delays count from the tree's mean arrival.

The floorplan check (make check-floorplan-tile) holds the placed tile to its
targets: utilization at the start, aspect, cells inside the core, routing
layers, pin sides and offsets, the clock pin's place, macro orientation and
whole scan chains. It fails on a DEF with one north pin moved 1.44 um, and on
one with a single scan input cut.

8 Measured results
==================

8.1 Tile run 3
--------------

The figures below come from tile run 3, the five-slot RTL with the pipeline
changes of section 8.2, taken to GDS through all stages of section 7. Slack
is the worst over the slow and fast corners, with 5% derates, from the
flow's own timing (ideal clocks up to placement, estimated wires up to
global routing, the flow's extraction at the end), and in the last row from
sign-off on the final layout. Cells are counted without fill, taps
included.

==========================  ==========  ==========  ========  ========  ======
Stage                       Setup WNS   Setup TNS   Hold WS   Cells     Use
==========================  ==========  ==========  ========  ========  ======
Synthesis (estimate)        -38.2 ps    -1.03 ns    n/a       27,568    n/a
Placement                   -5.2 ps     -13.8 ps    n/a       31,205    70.9%
Tree and repair             +25.8 ps    0           +6.2 ps   31,865    72.0%
Global route and repair     +9.3 ps     0           +8.3 ps   33,826    74.1%
Final                       +14.7 ps    0           +6.2 ps   33,826    74.1%
Sign-off, commit 1693152    +18.7 ps    0           +6.1 ps   33,826    74.1%
==========================  ==========  ==========  ========  ========  ======

Sign-off's worst setup path runs in the sampler from corner_fraction to
x_voxel at the slow corner, and its worst hold path between two brick image
registers at the fast corner. Detailed routing ended with no violation.

The final tile holds 32,654 cells besides its 1,172 taps, with 5,998 um2 of
cell area. Of these, 1,346 are hold buffers (1.9% of the cell area) and
11.2% are SLVT. The early sign-off run on the placed DEF passed, as did the
floorplan check of section 7 and the equivalence of the synthesized and
final netlists with the RTL.

The sign-off command ran whole on this layout several times as the
testbench and the top's RTL changed, and the record of tile runs 2 and 3
gives each run. The last, at commit 2cb2d1d, read SIGNOFF PASS with 27
items passed. The sign-off row above and the tile's power, IR drop and
clock figures of sections 3 and 4 come from the whole run at commit
1693152 on the same layout, which also read SIGNOFF PASS. The release
1.0 run at commit 1e73cda rebuilt the layout byte for byte from a fresh
clone and read SIGNOFF PASS, 28 items, under the release bars, with the
same figures. The clean sign-off run at commit eec4679, whose top RTL
changed but not the tile's, rebuilt it again and read SIGNOFF PASS, 26
items (lock not applicable in the clone), with every figure the same but
the testbench's wall time. The release 1.1 run at commit 8523ae8 rebuilt
it once more and read SIGNOFF PASS, 28 items, under the release bars,
with the same figures.

8.2 History: closure of the five-slot RTL
-----------------------------------------

This section keeps the history of tile runs 2 and 3. Tile run 2 took the
five-slot RTL through the flow unchanged. The tile grew from 19,120 to
26,971 synthesized cells and placed at -18.9 ps, and the flow ended at +1.8
ps setup, short of the 10 ps kept for sign-off. The latest paths after
placement were, in order:

* the colour product of the compositor (weight times colour, 12 x 12 bits),
  at -18.9 ps, and the weight product beside it at -8.8 ps;
* the rear corner of the request logic, a chain of eight compares over the
  active rays behind a decode of the step sign, at -18.4 ps;
* the three lerp levels of the sampler, at -15.9, -14.3 and -10.0 ps, each
  a 9-bit subtraction ahead of its product;
* the pixel pick, behind the in-flight flags of every pipeline stage, at
  +0.4 ps, and the ray record at +7.0 ps.

The RTL was changed as follows, with the function unchanged at every
output.

* A lerp is summed as low * (255 - f) + low + high * f + 128, shifted right
  by eight, which floors the same value as the specification's form and
  needs no subtraction ahead of the products.
* Each compositor multiply is taken as two 12 x 6 products a stage ahead of
  their sum. Opacity is written back three cycles after it is read and
  colour five, inside the 8-cycle loop of a ray, and termination reaches the
  ray state a cycle later.
* The advanced ray record is written back a stage after the issue, and the
  stage counts as in flight.
* Request order and the rear corner are taken from brick coordinates counted
  along the step sign, registered, and the minimum over the rays is a
  two-cycle tree. The step signs are registered.
* The pixel pick reads idle flags that are a cycle old and are cleared when
  a packet starts.

Placement went from -18.9 ps to -5.2 ps and the final setup slack from
+1.8 ps to +14.7 ps. The record of tile runs 2 and 3 compares the two runs
in full.

All twelve testbench runs pass on the RTL of tile run 3. A first version
also registered the classifier's colour output and took the corner minimum
in one cycle. It gave 0.5202 samples per tile per cycle, and the colour
register, which timing did not need, was dropped.
