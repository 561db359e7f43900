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
die                        291.330 x 453.600 um
strip height               162.53 um
top cell area, scan flops  17,913 um2
=========================  =====================

The strip is about 40 um higher than the first estimate of 120 um, because
the top netlist has about 100,000 cells and 29,000 registers against the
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

Taps stand 25 um apart in every row, and rows keep 2 um from every macro.
Routing blockages on M1 to M7 cover each tile, so that no signal wire of the
top passes over one.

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
stand every 40 um on each rail, the VSS sites offset from the VDD sites by
20 um in y and 25 um in x, each over an M9 strap of its own net. The
sign-off configuration feeds each bump at three points 6 um apart along the
strap under its pad. The list covers the current die and must be
extended when the die grows.

7 Clock
=======

The clock enters at the middle of the south edge. Before the tree is
built, the SRAM clock pins are taken off the clock net, and a BUFx12f in
the horizontal channel under every tile is made to drive the tile's clock
pin at the middle of its south edge. These buffers are kept as placed
against later changes.

The tree builder then builds the tree from clk to the strip's registers,
the clock gates and the tile buffers, and balances the tile branches with
the buffer and the tile's own insertion from its timing view. No top wire
may cross a tile, so the branches to the tile buffers rise in the vertical
channels, and their buffers stand in the horizontal channels.

After the tree, each SRAM clock pin joins the net that feeds the leaf buffer of
its nearest register, one level above the register clock pins, so that the
SRAMs are clocked about one buffer delay before the registers that drive
their inputs. That keeps hold at the 1,380 SRAM inputs with few buffers and
gives the time to the read path, whose clock-to-output is 240 ps.

The budgets are the specification's: at most 650 ps from the clk pin to
every flop and SRAM clock pin, the tile's own tree included, skew at most
120 ps across the array, and registers on port paths within 30 ps of their
clock's mean arrival.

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

The layout flow reads the func file with scan_en left free and bounded by
the shift period, so that the shift paths are repaired for hold together
with the functional ones. Sign-off holds scan_en at 0 in func.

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
chains are stitched by location. Chains 0 to 23 enter their columns'
first tiles, pass each tile to the next, and leave the last tile on its
north edge, where a buffer in the north channel turns them back to their
scan outputs on the south edge. Chains 24 to 31 run through the top's own
flops in eight stripes of equal count, north through the west half of each
stripe and back south through the east half. No chain ends on a reset
synchronizer.

10 First placement
==================

The top was taken through placement with the current top netlist and the
tile's current views. A typical tile view, which the tile flow does not
write yet, was written from the same tile layout for the sign-off check.
The results are listed below.

===============================  ==================================
Item                             Result
===============================  ==================================
synthesized cells                97,896, of which 29,242 registers
placed utilization of the rows   57.9%
worst setup slack, slow corner   -230.0 ps
total negative slack             -153.7 ns
early sign-off check             PARTIAL: lock, placement (taps),
                                 exceptions, constrained and sdc pass
===============================  ==================================

The worst paths lie inside the top's logic (the read master's burst
records into its fill buffer, the scheduler's dividers), not at the
floorplan's hops. Timing repair after placement is left to the stage after
the clock tree.

A trial of the clock stage, on an earlier netlist with earlier tile views,
gave a latency of 242 to 441 ps at the registers against the 650 ps limit,
a setup slack of -62 ps after repair, and 15,396 hold buffers, most of them
on scan paths between flops of different leaf buffers. That count is over
the hold-buffer budget, and the chain order will have to follow the leaves
of the tree. In an earlier version each column was driven by one fixed
trunk buffer in the channel under its first tile, and the trunk's wire of
about 440 um reached slews of 330 ps at the tile buffers. The branches to
the tile buffers are therefore left to the tree builder. Routing has not
been run on the top.
