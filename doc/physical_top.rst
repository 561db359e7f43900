================================
Deseronto-VRE top-level layout
================================

1 Design
========

vre_top is a rectangle with nine tiles in a regular grid of three columns
and TILE_ROWS = 3 rows, and a strip along the south edge that holds the
top's logic and all ten SRAMs. Every port, the clock included, enters on the
south edge. The tiles are hardened once and placed as fixed blocks with the
same orientation, so their bus and return pins line up across each channel
and a hop from tile to tile is a straight wire of one channel width.

The top routes signals on M1 to M7 and never over a tile. The tiles route on
M1 to M6 themselves, and their supply pins are their M6 straps. M8 and M9
carry the top's power mesh, which is fed from bumps.

The sizes below are derived by the floorplan script from the tile's abstract
and the synthesized netlist, so the outline follows the tile and the top's
logic without hand edits.

2 Outline
=========

The outline is built from the quantities listed below. Tile origins sit on a
0.432 um grid, so that the tile's M3 and M5 pin tracks coincide with the
top's, and in y on whole rows of 0.27 um.

=====================  ==================================================================
Quantity               Rule
=====================  ==================================================================
channel                10 um, the largest plain channel allowed between tiles
tile pitch in x        tile width plus the channel, rounded down to 0.432 um
tile pitch in y        tile height plus the channel, rounded down to a row
west and east channel  the channel rounded down to 0.432 um and to a site (0.054 um)
north channel          the channel rounded down to a row
die width              west channel, two tile pitches, tile width, east channel
strip height           top cell area with scan flops at 55% utilization, plus the SRAMs,
                       over the core width, and at least the SRAM height plus 16 um
die height             strip, channel, TILE_ROWS - 1 tile pitches, tile height, north channel
core margin            1.08 um on every side
=====================  ==================================================================

The outline of top run 13 follows from the tile of tile run 3
(92.448 x 92.340 um) and the top netlist of commit 3f4400a, whose cells
take 21,336.2 um2 with scan flops. The floorplan log prints the figures
below, and the derivation follows the table.

=========================  ============================================
Figure                     Value (top run 13)
=========================  ============================================
tile                       92.448 x 92.340 um, 8,536.6 um2
tile pitch                 102.384 x 102.330 um
channels between tiles     9.936 um in x, 9.99 um in y
west, east, north channel  9.936 um, 9.990 um, 9.990 um
strip height               169.01 um
die                        317.142 x 486.000 um, 154,131 um2
core                       314.982 x 483.840 um
=========================  ============================================

The width is 9.936 + 2 x 102.384 + 92.448 + 9.990 = 317.142 um. The strip
needs 21,336.2 / 0.55 = 38,793 um2 of rows for the logic and
10 x 16.72 x 84 = 14,045 um2 for the SRAMs, which over the core width of
314.982 um gives 167.75 um, above the floor of 84 + 16 = 100 um. The first
tile row then starts at 1.08 + 167.75 + 10 = 178.83 um, rounded up to a row
at 179.01 um, so the strip is 169.01 um high to its channel. The height is
179.01 + 2 x 102.330 + 92.340 + 9.990 = 486.000 um.

The outline goals set at RTL freeze are at most 8,540 um2 for the tile and
155,000 um2 for the top, and the built outlines keep 3.4 um2 and 869 um2 of
that. The strip is 49 um higher than the plan's 120 um, because the top
synthesizes to 117,592 cells with 34,816 registers against the 55,000 cells
that were planned.

Top run 15 takes the top netlist of commit c350e28, whose cells take
22,836.9 um2 with scan flops for the descriptor queue of one entry for
every tile. The same rules give a strip of 177.65 um and a die of
317.142 x 494.640 um (156,871 um2), 1,871 um2 over the goal, which the
clean sign-off run at commit 949fac2 fails. A strip at 58% utilization
gives 22,836.9 / 0.58 + 14,045 = 53,419 um2 of rows, a strip of
169.59 um, a first tile row at 180.90 um and a die of 317.142 x 487.890 um
(154,730 um2). A trial layout with that setting has not been signed off.

3 SRAM row
==========

The ten fakeram_256x128 macros (16.72 x 84 um) stand upright in one row
across the strip. Their signal pins lie on the west long edge, on M4, so
they are placed in pairs whose pin edges face each other across a logic
channel, the west macro of each pair mirrored (MY). Pairs stand back to
back, and the outer macros are flush with the core edges, so that no row
beside a macro is too short for a tap. The five pin channels share the
width left over, (314.982 - 10 x 16.72) / 5 = 29.556 um, rounded down to a
site at 29.538 um in top run 13.

The row sits above a south band that holds the AXI4 and AXI4-Stream logic,
which takes 40% of the strip height left beside the SRAMs. The band above
the row holds the assembler, the scheduler and the streamers, under the
first tile row. In top run 13 the row stands at y = 34.56 um, so the south
band is 33.48 um high and the north band, from 118.56 um to the strip's
edge, 50.45 um. SRAM origins are on a 2.16 um grid in y, where the M4 pin
tracks meet the rows. The eight brick-cache SRAMs are placed in class order
from the west, and the two region SRAMs form the east pair.

4 Ports
=======

All 552 ports are placed on M5 along the south edge. The pitch is the edge
less 5 um at each corner, shared among the ports in whole M5 tracks
(0.048 um), and the row of pins is centred on the edge. In top run 13 this
gives 0.528 um (11 tracks), from x = 13.116 um to 304.044 um. Their order,
west to east, is listed below with the span of each group in top run 13.
clk takes the middle slot of the edge, between m_axi_rdata[16] and
m_axi_rdata[17].

=====  ======================================  ====================
Order  Ports                                   x (um)
=====  ======================================  ====================
1      scan_in[15:0] and scan_out[15:0]        13.116 to 29.484
2      s_axil_*, irq, lite_rst_n               30.012 to 82.284
3      m_axis_*                                82.812 to 117.660
4      lite_clk_en, rst_n, scan_en, test_mode  118.188 to 119.772
5      m_axi_ar*                               120.300 to 148.812
6      m_axi_r*, with clk at 158.316           149.340 to 287.148
7      scan_in[31:16] and scan_out[31:16]      287.676 to 304.044
=====  ======================================  ====================

5 Rows, taps and keep-outs
==========================

Within each tile row the rows left in the vertical channels are under 10 um
long, too short to hold taps for both wells, so they are removed and the
vertical channels carry wires only. Hard placement blockages cover the same
areas. The horizontal channels keep their rows and taps. Soft blockages keep
the strip's logic out of the channels between tile rows and out of the north
channel, which hold only the cells placed there on purpose: the clock
buffers under the tiles, the ties of the last row's return inputs and the
buffers that turn the column scan chains south.

Two placement regions hold the port units between the south edge and the
SRAM row, under their ports. The AXI4-Lite registers and the stream output
take the south-west region, and the read master, bar the pair buffer that
fills the SRAMs, the south-east. Both run from y = 1.08 um to the SRAM row
at 34.56 um. Their extent in top run 13 is listed below.

==========  ==================  =====  =========  =========
Region      x (um)              Cells  Registers  Area
==========  ==================  =====  =========  =========
south_west  23.871 to 123.801   9,558  3,902      2,007 um2
south_east  178.054 to 229.394  5,095  2,060      1,031 um2
==========  ==================  =====  =========  =========

Each region takes its units' registers and the logic that feeds them or
their output ports, and is as wide as those cells need at 60% density.
Without them, global placement, which starts every cell at the middle of the
core, can leave a whole unit on the far side of the SRAM row.

Taps stand 25 um apart in every row, and rows keep 2 um from every macro.
Routing blockages cover each tile so that no signal wire of the top passes
over one. On M7 they cover the whole tile. On M1 to M6 they stop 0.5 um
inside its edge, where the tile's abstract already blocks those layers, so
that the router still reaches the pins on the edge.

6 Power grid
============

The grid is listed below. Straps of the two nets alternate in every layer.

=====  ===========  ========  =======  ====================================
Layer  Direction    Width     Pitch    Role
=====  ===========  ========  =======  ====================================
M1     horizontal   0.018 um  row      cell rails
M2     horizontal   0.018 um  row      cell rails
M5     vertical     0.120 um  4.32 um  strip straps, across the SRAM pins
M6     horizontal   0.288 um  4.32 um  strip straps
M7     vertical     0.544 um  8.64 um  joins M6 to M8, and the tiles' M6 pins
M8     horizontal   1.600 um  10 um    mesh
M9     vertical     1.600 um  10 um    mesh, under the bumps
=====  ===========  ========  =======  ====================================

The SRAMs' supply pins are M4 straps across each macro, joined by the M5
straps above. A tile's M6 straps are joined by the M7 straps that cross it.
Vias between M6 and M7 use a cut pitch of 0.080 um and those between M8 and
M9 a cut pitch of 0.114 um, because the default cut arrays break the kit's
cut spacing there.

The static IR drop of the top is held to 2.4% of the supply on each rail,
which with the tile's 0.6% makes the 3% of the specification. Bump sites
stand every 40 um on each rail, on the lattice listed below, and each lies
over an M9 strap of its own net. Sign-off feeds each bump at three points
6 um apart along the strap under its 16 um pad.

====  ==================  =========  ==========================
Net   First site (um)     Pitch      M9 strap centres (um)
====  ==================  =========  ==========================
VDD   x 18.58, y 20       40 um      8.58 modulo 10
VSS   x 43.58, y 40       40 um      3.58 modulo 10
====  ==================  =========  ==========================

Every site whose pad lies on the die and on a strap is listed in the
sign-off configuration. The die of top run 13 holds 173 sites, 96 for VDD
(8 columns of 12) and 77 for VSS (7 columns of 11), fed at 288 and 231
points. ``make bumps-top`` writes the list from the floorplan, and the flow
gate of the top fails when the list and the floorplan differ, so the
sources follow the die when the tile grows.

The whole sign-off run of top run 13 (commit a97a99e) reads the static drop
below, with 243.6 mW on the workload at the typical corner, each tile at
11.4 mW and each SRAM at its stated power. Both worst points lie at the
south edge of the SRAM row. The figures are estimates, since the SRAM's
power is a stated figure and not a model.

====  ===========  =====  =====  ======================
Net   Worst drop   Share  Limit  Place (um)
====  ===========  =====  =====  ======================
VDD   7.15 mV      1.02%  2.4%   x 102.708, y 34.830
VSS   11.90 mV     1.70%  2.4%   x 209.196, y 36.720
====  ===========  =====  =====  ======================

7 Clock
=======

7.1 Tile trunks
---------------

The clock enters at the middle of the south edge. Every tile has a trunk of
its own, made before the tree is built and kept as placed by later steps.
A BUFx12f in the horizontal channel under the tile drives the tile's clock
pin at the middle of its south edge. For a tile in row r, the trunk starts
in the channel under row 0, at its crossing with the vertical channel west
of the tile's column, and climbs that channel with a BUFx12f repeater at
each crossing below the tile. The vertical channels have no rows, so the
trunk wires run there and the repeaters stand at the crossings. No two
trunks share a cell, so each tile row can be balanced on its own.

The cells of the trunks are listed below for three rows.

===========  =====  =============================================
Cell         Count  Place
===========  =====  =============================================
tile buffer  9      channel under the tile, at its clock pin
repeater     9      crossings below the tile, 0, 1 and 2 by row
===========  =====  =============================================

7.2 Register tree
-----------------

The tree builder builds the tree from clk to the strip's registers, the
clock gates and the trunk inputs, from BUFx4, BUFx8 and BUFx12 cells with a
skew aim of 40 ps. It takes each trunk input as a sink with the delay
behind it, that is the repeaters, the tile buffer and the tile's own tree
from its timing view (192 to 204 ps at the slow corner in tile run 3). The
tile's flops therefore come out level with the top's registers, and the
tile pins about 200 ps earlier.

7.3 Tile clock balance
----------------------

The tree builder balances the trunk inputs by placement estimates, which
price a long trunk up a vertical channel higher than its route turns out.
Without a second balance the tile clock pins of rows 1 and 2 arrive 20 to 30
ps before those of row 0, and the earliest tile registers set the flop skew
(top run 12, given in its record). After global routing, the flow times the
tile clock pins on the global routes and puts a BUFx12f stage in front of
every tile pin that arrives more than 10 ps before the latest one, in up to
three rounds, each timed again. The tiles of a column, which pass the bus
from one to the next, are then clocked alike. The stages are kept as placed,
and timing is repaired on the global routes once more afterwards.

In top run 13 the stage found the tile pins at 306.9 to 353.5 ps on the
global routes and put in 11 stages over three rounds. The pins then
arrived at 341.3 to 359.0 ps from the clk pin at the slow corner.

7.4 SRAM clocks
---------------

The SRAM clock pins are taken off the clock net before the tree is built,
since the tree builder would otherwise give the SRAMs a macro tree of their
own. Afterwards each SRAM is clocked about 50 ps before the mean arrival at
the registers that drive its inputs. An early SRAM clock keeps hold at the
1,380 SRAM inputs with few buffers and gives the time to the read path,
whose clock-to-output is 240 ps. The input setup of the SRAM is met with
the same margin, because those inputs come straight from registers. On the
final layout of top run 13 the SRAM clock pins arrive at 454.4 to 488.4 ps
at the slow corner, against a mean of 523.6 ps over every flop (project
clock check).

The clock pin is tried on every net above those registers that lies within
40 um of it and above any clock gate, and is timed on each. It is kept on
the net whose arrival comes nearest the aim. The SRAM's clock pin is a
heavy load (25 fF), so each net is timed with the pin on it rather than
judged from its arrival before.

7.5 Scan order
--------------

After the tree, each of the top's own chains is ordered by clock leaf, so
that most shift paths share their clock up to the leaf. Leaves in the west
half of the chain's stripe run north and those in the east half run back
south, so that both ends of the chain stay near the south edge. The walk
along each chain passes over the buffers that placement repair put between
a flop and the next scan input, and the buffers that a moved scan input
leaves without load are removed. The flow stops unless the reordered
chains hold every scan flop of the top.

7.6 Budgets
-----------

The budgets are the specification's: at most 650 ps from the clk pin to
every flop and SRAM clock pin, the tile's own tree included, skew at most
120 ps across the array, and registers on port paths within 30 ps of their
clock's mean arrival. The project's clock check takes skew over the flops
alone, because the SRAMs are clocked about 50 ps ahead of their input
registers on purpose, and counts the SRAMs for insertion delay. On top run
13 the latest flop is a tag register of the brick cache at 587.5 ps and the
earliest a register of tile (row 2, column 0) at 492.0 ps, both at the slow
corner.

8 Constraints
=============

8.1 Modes
---------

The two modes are listed below. Each has its own constraint file.

=====  ===============  =======  =========  ===============================
Mode   File             scan_en  test_mode  clk
=====  ===============  =======  =========  ===============================
func   vre_top_func     0        0          740.7 ps
shift  vre_top_shift    1        1          10 ns
=====  ===============  =======  =========  ===============================

The layout flow reads the func file with scan_en and test_mode left free
and bounded by the shift period, so that the shift paths are repaired for
hold together with the functional ones, and repair buffers the trees of
both ports for slew. A constant net gets no slew repair in the flow, while
sign-off still checks its slew. test_mode needs no hold, since it never
changes while the chains shift. Sign-off holds both at 0 in func.

8.2 Clocks
----------

lite_clk is a generated clock on the output of the lite clock gate. In func
it rises on the first edge of clk, falls half a clk period later and rises
again two clk periods after the first, which is the pulse that the gate
passes when lite_clk_en is high in every second cycle. In shift the gate is
open and lite_clk follows clk. Both clocks have 22 ps of setup and 10 ps of
hold uncertainty, and every cell and net is derated by 5% early and late.
The SRAM has a typical view only, so its own arcs are derated by 10%.

8.3 Port budgets
----------------

Port delays count from the mean clock arrival at the registers of the
port's clock. The minimum delay is 0 on every port, and the maximum is
listed below.

==============================  ========  =====  ========
Ports                           Clock     Share  Delay
==============================  ========  =====  ========
m_axi_*                         clk       40%    296.3 ps
m_axis_*                        clk       45%    333.3 ps
lite_clk_en                     clk       50%    370.4 ps
s_axil_*, irq                   lite_clk  50%    740.7 ps
all clocked ports, shift        clk       50%    5 ns
==============================  ========  =====  ========

Every input is driven by BUFx4_ASAP7_75t_L and every output loaded with
5 fF.

8.4 Exceptions
--------------

The exceptions are listed below with their reasons, which the constraint
files repeat above each one.

=================================  =====  =========================================================
Exception                          Mode   Reason
=================================  =====  =========================================================
rst_n, lite_rst_n max delay,       both   asynchronous inputs, one clk period (func) or half the
no hold                                   shift period (shift) to the first stage or the bypass
scan_in*, scan_out* no setup       func   no chain shifts and the SoC samples no scan output
scan_en, test_mode constant        both   mode definition
tiles' scan_out_en, scan_out_test  both   feedthroughs of the two constants, which the tile's
constant                                  timing view does not pass on
tiles' bus_out_mask[3] constant 0  both   the mask shifts a 0 into its top bit at every hop
=================================  =====  =========================================================

The chain ports keep a budget of half the period in func, so that their
hold checks count from a defined arrival.

9 Scan
======

The top's flops become scan flops after the floorplan and every clock gate
takes test_mode on its test enable. After the first global placement the
chains are stitched by location. Repair may already have put buffers or
pairs of inverters on a scan input's path, so the stitch walks over both
kinds to find the tile behind it, and stops the flow unless every scan
input of every tile lies on a column chain. Chains 0 to 23 enter their columns'
first tiles, pass each tile to the next, and leave the last tile on its
north edge, where a buffer in the north channel turns them back to their
scan outputs on the south edge. Chains 24 to 31 run through the top's own
flops in eight stripes of equal count, north through the west half of each
stripe and back south through the east half. No chain ends on a reset
synchronizer.

10 Routed top
=============

Top run 14 builds the top from the RTL and flow of commit eec4679, on the
views of tile run 3. It is the first layout of the RTL in which FRAME_CYCLES
holds the last completed frame's count and the AXI valid outputs are held
low by their reset ports; top run 13 is the layout of release 1.0. Its ECO
stage gave 11 cells their faster twins, which took the flat setup slack at
the slow corner from +2.7 ps to +14.7 ps. The SRAM has no layout in the kit
and stays an empty cell in the merged GDS, which holds the tile's layout. A
typical tile view for sign-off is written from the same tile layout. Paths
through the SRAM are estimates, since its timing view is typical only.

The router's own buffering against crosstalk is turned off for the top, in
the settings that stand with the tools. No limit of the specification asks
for it, and at global routing it buffered about 29,000 nets that enter a
tile or pass over the SRAM row, about a sixth of the top's cells. The grid
keeps the top's straps 1 um clear of every tile edge, where they had met
the signal wires at the tile pins in the first routed run.

The flow's own figures of top run 15, the layout of the descriptor queue
with one entry for every tile (commit 949fac2), and of top run 14, the
layout of release 1.1, are listed below, at the slow corner for setup and
the fast corner for hold. The global route row is taken after the tile
clock balance and its repair, and the final row after the ECO stage.

==============  ====================  ====================  ========  ========
Stage           WNS, TNS (top run 15) WNS, TNS (top run 14) Hold 15   Hold 14
==============  ====================  ====================  ========  ========
placement       -52.8 ps, -0.61 ns    -50.8 ps, -1.56 ns
clock tree      +1.8 ps, 0            +2.0 ps, 0
global route    +19.4 ps, 0           +17.6 ps, 0
final           +5.3 ps, 0            +18.5 ps, 0           +5.4 ps   +6.4 ps
==============  ====================  ====================  ========  ========

Top run 15 holds 165,794 standard cells of 26,096 um2 by the flow's count
(top run 14: 157,939 of 24,439 um2), since the queue adds five entries of
576 bits. Its final layout read -0.6 ps before the ECO stage, whose flat
sessions gave 29 cells their threshold twins and left flat setup at
+5.9 ps (slow) and hold at +5.4 ps (fast). Global routing leaves 453 tracks
of overflow after its own iterations and 427 after timing repair and the
tile clock balance (538 and 510 in top run 14), all on edges with free
tracks left, and the detailed router ends with no violation. As in top
runs 13 and 14, the overflow lies where the south-west region's traffic
meets the SRAM row at one pin channel, and the record of the top's
global-route overflow gives its map and the attempts to remove it on top
run 13.

The clean sign-off run at commit 949fac2 built top run 15 from a fresh
clone and passed 28 checks; the outline goal (goals) failed at
156,871 um2 (section 2). Top run 14 is the layout of release 1.1. The release 1.1 run at commit
8523ae8 built it from a fresh clone and read SIGNOFF PASS, 30 items,
under the release bars, with every project check passing (record of
that run), and its figures stand against their targets in the README's
table of targets. The clean sign-off runs at commits eec4679 and c23fc0c
had built the same layout before. Top run 13, the layout of release 1.0,
read SIGNOFF PASS in the release 1.0 run at commit 1e73cda, 30 items. The record
of top run 13 gives that run, and the records of top runs 5 to 12 the
layouts before it.
