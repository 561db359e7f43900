================================
Deseronto-VRE top-level layout
================================

1 Design
========

vre_top is a rectangle with the twelve tiles in a regular grid of three
columns and TILE_ROWS rows, and a strip along the south edge that holds the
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

With TILE_ROWS at 3, the tile views of the current tile layout
(83.916 x 83.700 um) and the current top netlist, the rules give the
figures below. They move with the tile and are reported by every
floorplan run.

=========================  =====================
Figure                     Value
=========================  =====================
tile pitch                 93.744 x 93.690 um
channels between tiles     9.828 um in x, 9.99 um in y
die                        291.330 x 468.990 um
strip height               177.92 um
top cell area, scan flops  20,392 um2
=========================  =====================

The strip is about 50 um higher than the first estimate of 120 um, because
the top netlist has about 100,000 cells and 32,000 registers against the
55,000 cells that were planned.

3 SRAM row
==========

The ten fakeram_256x128 macros (16.72 x 84 um) stand upright in one row
across the strip. Their signal pins lie on the west long edge, on M4, so
they are placed in pairs whose pin edges face each other across a logic
channel, the west macro of each pair mirrored (MY). Pairs stand back to
back, and the outer macros are flush with the core edges, so that no row
beside a macro is too short for a tap. The five pin channels share the
width left over, 24.4 um each with the current tile layout.

The row sits above a south band that holds the AXI4 and AXI4-Stream logic,
which takes 40% of the strip height left beside the SRAMs. The band above the
row holds the assembler, the scheduler and the streamers, under the first
tile row. SRAM origins are on a 2.16 um grid in y, where the M4 pin tracks
meet the rows. The eight brick-cache SRAMs are placed in class order from
the west, and the two region SRAMs form the east pair.

4 Ports
=======

All 552 ports are placed on M5 along the south edge, 5 um clear of the
corners, at an equal pitch (0.480 um with the current layout). Their order,
west to east, is listed below. clk takes the middle slot of the edge.

=====  =========================================================
Order  Ports
=====  =========================================================
1      scan_in[15:0] and scan_out[15:0]
2      s_axil_*, irq, lite_rst_n
3      m_axis_*
4      lite_clk_en, rst_n, scan_en, test_mode
5      m_axi_ar*
6      m_axi_r*
7      scan_in[31:16] and scan_out[31:16]
=====  =========================================================

5 Rows, taps and keep-outs
==========================

Within each tile row the rows left in the vertical channels are 10 um long,
too short to hold taps for both wells, so they are removed and the vertical
channels carry wires only. Hard placement blockages cover the same areas.
The horizontal channels keep their rows and taps. Soft blockages keep the
strip's logic out of the channels between tile rows and out of the north
channel, which hold only the cells placed there on purpose: the clock
buffers under the tiles, the ties of the last row's return inputs and the
buffers that turn the column scan chains south.

Two placement regions hold the port units between the south edge and the
SRAM row, under their ports. The AXI4-Lite registers and the stream output
take the south-west (x = 20.9 to 126.7 um in top run 12), and the read
master, bar the pair buffer that fills the SRAMs, the south-east (x = 176.7
to 230.7 um). Each region takes its units' registers and the logic that
feeds them or their output ports, and is as wide as those cells need at 60%
density. Without them, global placement, which starts every cell at the
middle of the core, can leave a whole unit on the far side of the SRAM row.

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
sign-off configuration, 143 sites on the current die. ``make bumps-top``
writes the list from the floorplan, and the flow gate of the top fails when
the list and the floorplan differ, so the sources follow the die when the
tile grows.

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
from its timing view (192 to 204 ps at the slow corner). The tile's flops
therefore come out level with the top's registers, and the tile pins about
200 ps earlier.

7.3 Tile clock balance
----------------------

The tree builder balances the trunk inputs by placement estimates, which
price a long trunk up a vertical channel higher than its route turns out.
On the routed top of run 12 the tile clock pins of rows 1 and 2 arrived
20 to 30 ps before those of row 0, and the earliest tile registers set the
flop skew. After global routing, the flow times the tile clock pins on the
global routes and puts a BUFx12f stage in front of every tile pin that
arrives more than 10 ps before the latest one, in up to three rounds, each
timed again. The tiles of a column, which pass the bus from one to the
next, are then clocked alike. The stages are kept as placed, and timing is
repaired on the global routes once more afterwards.

7.4 SRAM clocks
---------------

The SRAM clock pins are taken off the clock net before the tree is built,
since the tree builder would otherwise give the SRAMs a macro tree of their
own. Afterwards each SRAM is clocked about 50 ps before the mean arrival at
the registers that drive its inputs. An early SRAM clock keeps hold at the
1,380 SRAM inputs with few buffers and gives the time to the read path,
whose clock-to-output is 240 ps. The input setup of the SRAM is met with
the same margin, because those inputs come straight from registers.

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
registers on purpose, and counts the SRAMs for insertion delay.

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

The top is taken to GDS on the tile's first views, which stay in use until
the re-closed tile hands over new ones. The SRAM has no layout in the kit
and stays an empty cell in the merged GDS, which holds the tile's layout. A
typical tile view for sign-off is written from the same tile layout. Paths
through the SRAM are estimates, since its timing view is typical only.

The router's own buffering against crosstalk is turned off for the top, in
the settings that stand with the tools. No limit of the specification asks
for it, and at global routing it buffered about 29,000 nets that enter a
tile or pass over the SRAM row, about a sixth of the top's cells. The grid keeps
the top's straps 1 um clear of every tile edge, where they had met the
signal wires at the tile pins in the first routed run.

The figures of each stage of top run 7 are listed below, at the slow corner
for setup and the fast corner for hold, as the flow reports them. Placement
is that of run 6, and the later stages ran on two threads. The flow takes
about 4 minutes from the floorplan to GDS on six threads.

===============  ========  =========  ==========  ========  ===========  ==========  ==========
Stage            Time (s)  WNS (ps)   TNS (ns)    Hold      Std cells    Rows used   Router
===============  ========  =========  ==========  ========  ===========  ==========  ==========
placement        49        -79.8      -4.96       -14.0     130,743      37.1%
clock tree       270       +2.0       0           +6.2      137,751      38.6%
global route     93        +26.6      0           +7.8      139,367      39.0%       4,386 ovfl.
detailed route   66                                         139,367      39.0%       0
final            37        +31.8      0           +7.8      139,367      39.0%
===============  ========  =========  ==========  ========  ===========  ==========  ==========

The first pass of global routing leaves 4,386 tracks of overflow (3,626
after repair) on M2, M4 and M6 along the south edge between x = 80 um and
160 um, every edge with free tracks left, and the detailed router closes
it. It rose from about 150 tracks to this figure
once test_mode was left free in the flow and the chains were reordered in
full, and its cause is not yet isolated. The router also reports 177
uncounted faults between the top's M7 supply straps and the routing
blockage over each tile, which is no shape of the GDS.

The sign-off items that were run on top run 7, one group at a time, are
listed below. Power and IR drop are estimates, because the tile and the
SRAM enter them by their Liberty and stated power only. The tiles enter
timing by their Liberty views. Clocks, DRC and LVS were not run on this
layout, and the sdc, constrained and exceptions items were stopped
unfinished.

==========  ========  ============================================================
Item        Verdict   Figures
==========  ========  ============================================================
slack       pass      setup +38.0 ps (slow), hold +5.7 ps (fast), every mode
electrical  pass      13 of 13 items
placement   pass      4 of 4 items
grid        pass      7 of 7 items
macros      pass      11 of 11 items
routing     pass      5 of 5 items, 1.344 m of wire, 0 violations
power       pass      132.1 mW on the workload, 1.56 mW leakage
ir          pass      1.52% static drop (10.7 mV), against the top's 2.4%
antenna     n/a       the kit has no antenna rules
structure   pass      7 of 7 items, constant burst outputs and unread address bits listed
crossings   pass      5 of 5 items
corners     pass      11 of 11 items
parasitics  pass      3 of 3 items
==========  ========  ============================================================

The project's own checks on the same layout are listed below, with the
tile's first views and its netlist and SPEF inside each tile.

====================  ==========  ==========  =======
Check                 Figure      Limit       Verdict
====================  ==========  ==========  =======
insertion delay       535.5 ps    650 ps      pass
skew                  135.4 ps    120 ps      fail
flat setup, slow      -18.4 ps    0           fail
flat hold, fast       +4.7 ps     0           pass
hold buffer area      2.20%       7%          pass
SLVT share            8.76%       32%         pass
scan shift            32 chains   32          pass
====================  ==========  ==========  =======

The skew runs from the SRAM clock pins, which are clocked about 50 ps before
the registers by design (400 ps at the earliest), to the read master's
beat_word registers at 535.5 ps. The registers alone spread over about
100 ps against the tree builder's aim of 40 ps, so the latest leaves must
come in, or the SRAM lead must shrink at the cost of hold buffers at their
inputs. The flat setup miss is a single path of 15 logic levels in the
request queue (key2 to winner_idle), captured 56 ps before its launch.

The run history and the reasons behind each fix are kept with the run
records of top runs 5 to 7. The layout that the repository builds now is
top run 12, whose figures are given in its run record and in the README.
The sign-off results of runs 11 and 12 are given in their records.
