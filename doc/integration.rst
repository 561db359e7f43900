.. ---------------------------------------------------------------------------
.. integration.rst  Rules for placing the engine in the SoC
.. ---------------------------------------------------------------------------

=================================
Deseronto-VRE integration notes
=================================

Deseronto-VRE is hardened as vre_top, a rectangular block with every
interface and its one clock pin on the south edge. It reads DRAM through an
AXI4 read master, sends pixels on an AXI4-Stream master and is programmed
through an AXI4-Lite slave. It never writes DRAM. The ports and registers are
specified in the Deseronto-VRE interface, and the formats in the
Deseronto-VRE specification.

1 Clocks
========

The block takes one clock, clk, at 1.35 GHz (740.7 ps). The AXI4-Lite slave
runs on lite_clk, which the block gates from clk with lite_clk_en. The SoC's
clock controller must drive lite_clk_en from a register clocked by clk, high
in every second cycle, and high in exactly those clk cycles that end at a
rising edge of the SoC's 675 MHz clock. lite_clk then rises together with
that clock, and the AXI4-Lite interconnect, the interrupt controller and the
reset logic of lite_rst_n run on it. The two clocks are synchronous, and no
path between them is synchronized.

The clock tree inside the block is balanced to the figures below, because
the scan converter and the display engine beside it balance to the same
insertion delay.

=====================================================  ==============
Quantity                                               Limit
=====================================================  ==============
insertion delay, clk pin to every flop and SRAM clock  650 ps at most
skew across the array                                  120 ps at most
port registers from the mean clock arrival             30 ps at most
=====================================================  ==============

2 Resets
========

The block has two active-low resets, each asserted asynchronously and
synchronized inside the block on both edges. The SoC may assert and release
them at any time, but must hold each for its minimum length.

==========  ========  ===============================================  ========================
Reset       Domain    Also the ARESETn of                              Minimum length
==========  ========  ===============================================  ========================
rst_n       clk       the AXI4 read master and the AXI4-Stream master  16 clk cycles
lite_rst_n  lite_clk  the AXI4-Lite slave                              8 lite_clk cycles
==========  ========  ===============================================  ========================

Because rst_n is the ARESETn of both master ports, the SoC must reset the far
side of each with it: the interconnect path to DRAM, so that no read data for
a burst issued before the reset can return after it, and the pixel stream
sink. In the same way the AXI4-Lite interconnect must be reset with
lite_rst_n. What each reset does alone, including to a frame in progress, is
given in the Deseronto-VRE specification, section 9.2.

3 Port budgets
==============

The block is constrained to leave the share of the period listed below to
the SoC on each port path, as input and output delay. The share is counted
from the mean clock arrival at the block's registers, which is the clk pin
plus the insertion delay. The minimum input and output delay is 0, so the SoC
must hold every input until the mean clock arrival.

==================  =============  ========  =========  =========  ==========
Interface           Ports          Clock     Period     SoC share  SoC time
==================  =============  ========  =========  =========  ==========
AXI4 read master    m_axi_*        clk       740.7 ps   40%        296 ps
AXI4-Stream master  m_axis_*       clk       740.7 ps   45%        333 ps
AXI4-Lite slave     s_axil_*, irq  lite_clk  1481.5 ps  50%        741 ps
Clock gate enable   lite_clk_en    clk       740.7 ps   50%        370 ps
==================  =============  ========  =========  =========  ==========

Every input is taken as driven by a four-times buffer of the ASAP7 library
(BUFx4_ASAP7_75t_L), and every output as loaded with 5 fF. rst_n and
lite_rst_n are asynchronous and have no budget. The scan ports are timed in
shift mode only.

4 AXI4 and AXI4-Stream connection
=================================

The read master has no ID, lock, cache, protection, QoS or region signals.
The interconnect must supply its own values for them, and must return the
responses of the block's bursts in order. Every burst is four beats of 32
bytes at a 128-byte aligned address, so no burst crosses a 4 KB boundary,
and at most 16 are outstanding.

The pixel stream carries the pixel's coordinates with its colour, and the
order of pixels within a frame is not specified. The sink must place pixels
by coordinates and can use tlast to find the end of the frame. The sink may
hold tready low at any time. The block then holds pixels in its tiles and
keeps fetching bricks, so a slow sink slows the frame but loses nothing.

5 Scan
======

The block has 32 scan chains, on scan_in[31:0] and scan_out[31:0]. Chains 0
to 23 run through the tile columns, eight to a column, and chains 24 to 31
through the top. The chains are stitched after placement, and their lengths
are reported with the netlist. The test modes are listed below.

==========  =======  =========  ========  ===============================================
Mode        scan_en  test_mode  clk       Use
==========  =======  =========  ========  ===============================================
functional  0        0          1.35 GHz  normal operation
shift       1        1          100 MHz   load and unload the chains
capture     0        1          100 MHz   one capture cycle between shifts
==========  =======  =========  ========  ===============================================

With test_mode at 1 every clock gate is open, so lite_clk follows clk and
lite_clk_en is not used, and both resets bypass their synchronizers and act
directly from the ports. In functional operation scan_en and test_mode must
be held at 0. When test_mode falls, the synchronizers and the unit reset
registers take over from the ports, so test_mode must stay at 1 for at
least two clk cycles after the last change of rst_n or lite_rst_n. If it
falls sooner, the core can pass through one more reset cycle.

6 Software
==========

6.1 Volume and region tables
----------------------------

Before a frame, software writes three buffers into DRAM, each aligned to 128
bytes.

* The volume, in brick pairs of 8 x 4 x 4 voxels by the layout of the
  Deseronto-VRE specification, section 7.1. It takes
  NPX x NPY x NPZ x 128 bytes, at most 16 MiB for a 256 x 256 x 256 volume.
  Bytes of a pair that lie beyond the volume may hold any value.
* The region minimum table and the region maximum table, 4096 bytes each, by
  the layout of section 7.2 of the specification.

Each region entry covers the region's 16 voxels on each axis and one more on
each high side, with every voxel beyond the volume taken as 0. Software can
compute both tables as below, where voxel(x, y, z) returns 0 for any
coordinate at or above its axis length.

.. code-block:: python

   for rz in range(16):
       for ry in range(16):
           for rx in range(16):
               values = [voxel(x, y, z)
                         for z in range(16 * rz, 16 * rz + 17)
                         for y in range(16 * ry, 16 * ry + 17)
                         for x in range(16 * rx, 16 * rx + 17)]
               offset = (rz * 16 + ry) * 16 + rx
               region_min[offset] = min(values)
               region_max[offset] = max(values)

A table that is too narrow lets the engine skip bricks that are not empty,
so the tables must be rebuilt whenever the volume changes. A wider range than
the true one is safe and only skips less.

6.2 Frame sequence
------------------

A frame is run as follows.

1. Write VOLUME_DIM, IMAGE_DIM, THRESHOLD, ORIGIN, U, V, STEP, the three
   DRAM addresses and the 17 table entries.
2. Write 1 to IRQ_ENABLE.done if the interrupt is wanted.
3. Write 1 to CONTROL.start.
4. Wait for irq, or poll STATUS until done is 1.
5. Check STATUS.axi_error, then write 1 to STATUS.done (and to any other
   sticky bit that is set) to clear it and lower irq.

The registers of the next frame can be written while a frame runs, since
the frame works from its own copy. A start written while busy is ignored
and sets STATUS.start_ignored.

7 Hand-off views
================

The block is handed over as the views listed below, for the tile (vre_tile)
and for the top (vre_top), whose name stands for LEVEL in each file name.
``make handoff`` writes them to ``build/handoff/LEVEL/`` from the routed
databases that sign-off reads, which are the tile's final layout and the
top's ECO variant. It runs no layout stage. Where a database is missing it
stops, names the file and the target that builds it (``make gds-tile`` or
``make eco-top``). The views of each level are made by the target in the
last column, which ``make handoff`` runs for the tile first.

===================  ==========================  ======================  =========================
View                 Corner or mode              File                    Target
===================  ==========================  ======================  =========================
GDSII layout                                     LEVEL.gds               ``handoff-views-LEVEL``
LEF abstract                                     LEVEL.lef               ``handoff-views-LEVEL``
Liberty timing view  slow (SS, 0.63 V, 100 C)    LEVEL_slow.lib          ``handoff-views-LEVEL``
Liberty timing view  typical (TT, 0.70 V, 25 C)  LEVEL_typical.lib       ``handoff-views-LEVEL``
Liberty timing view  fast (FF, 0.77 V, 0 C)      LEVEL_fast.lib          ``handoff-views-LEVEL``
Verilog netlist                                  LEVEL.v                 ``handoff-views-LEVEL``
SPEF parasitics      slow                        LEVEL_slow.spef         ``handoff-views-LEVEL``
SPEF parasitics      typical                     LEVEL_typical.spef      ``handoff-views-LEVEL``
SPEF parasitics      fast                        LEVEL_fast.spef         ``handoff-views-LEVEL``
SDC constraints      func                        LEVEL_func.sdc          ``handoff-views-LEVEL``
SDC constraints      shift                       LEVEL_shift.sdc         ``handoff-views-LEVEL``
Notes                                            notes.txt               ``handoff-views-LEVEL``
===================  ==========================  ======================  =========================

7.1 Content
-----------

The GDS is the flow's merged layout. The top's holds the nine tiles. The
kit has no layout of the SRAM, so fakeram_256x128 stays an empty cell in
it and must be replaced by the memory's own layout.

Each timing view is written in a session of its own, in which only its
corner's cell libraries are loaded, because with several corners loaded the
fast view takes the slow clock-to-output. At the top the session also holds
the tile's view of the same corner and the SRAM's one view, which is
typical. The constraints are the layout's final ones without
set_driving_cell, since the driving cell's delay would otherwise enter
every arc of the model. Clocks are propagated with a source latency of 0.
The model leaves out path exceptions with -through or -to, so it can be
tighter than the block on such paths.

The extraction rules of the kit hold one RC set for every corner. The three
SPEF files of a level are therefore the same extraction, written once under
each corner's name.

The SDC files are the constraint files of each mode that sign-off reads.
They source the sign-off command's sdc.tcl, which places port delays at the
mean clock arrival of the built tree, and take the mode from the variable
SIGNOFF_MODE. The netlist is the final one of the layout, without supply
connections.

7.2 Abstracts and supply
------------------------

The two abstracts are summarized below.

========  ==================  ===========================  ===================================
Level     Size                Signal pins                  Supply pins
========  ==================  ===========================  ===================================
vre_tile  92.448 x 92.340 um  747 on M5, south and north   M6 straps, 21 VDD and 21 VSS,
                              edges                        0.288 um wide
vre_top   317.142 x 486 um    552 on M5, south edge        M9 straps, 31 VDD and 32 VSS,
                                                           1.6 um wide
========  ==================  ===========================  ===================================

The tile's abstract blocks M1 to M6 over the whole tile. The top's blocks M1
to M8 over the whole die and leaves M9 open, because M9 carries nothing but
the supply straps. The flow's own abstract of the top gives every shape of
the grid as a supply pin, from the cell rails up, so ``make handoff`` keeps
only the M9 straps.

The top's grid is meant to be fed by bumps on the lattice of the top-level
layout (Deseronto-VRE top-level layout, section 6), each over an M9 strap of
its own net. The current die holds 96 VDD and 77 VSS sites. notes.txt lists
their pad centres, taken from the power sources of the top's sign-off
configuration, which measured the static IR drop of top run 13 (VDD 1.02%,
VSS 1.70%) with the grid fed at these sites alone. The SoC's bumps must
therefore land on them, or the drop must be measured again.

7.3 Read-back checks
--------------------

After writing, ``make handoff`` reads every view back in a tool that uses
it and prints one result line a view. The target fails if any check fails.
The checks and their figures from ``make handoff`` at commit 397a966, on
tile run 3 and top run 13, are listed below.

=================  ====================================================  ==================  ==================
View               Check                                                 vre_tile            vre_top
=================  ====================================================  ==================  ==================
GDS                opened, one top cell, no empty cell but the SRAM      231 cells           299 cells
LEF and Liberty    linked once into a socket with the netlist's ports,   747 pins,           552 pins,
                   pins equal to the ports, arcs present, for each       1,492 arcs          1,035 arcs
                   corner
Netlist            linked to its cells' LEF and Liberty, at the top the  32,654 instances    150,268 instances
                   tile's hand-off views, with no cell untimed
SPEF               read at each corner, bare drivers only tie cells or   71 bare, all        1,260 bare, all
                   drivers of unloaded nets                              unloaded            unloaded
SDC                read as sign-off reads it, every port delayed but     1 clock             2 clocks
                   rst_n and lite_rst_n
=================  ====================================================  ==================  ==================

The run took 1 min 41 s with four threads. Each check was seen to fail once
on a damaged copy of its view (a LEF, Liberty, SPEF, GDS, netlist or SDC
file cut short, a LEF without one pin, and a SPEF cut at the end of a net).

The checks do not compare the abstract with the GDS or the timing views
with flat timing of the layout. Flat timing across the hierarchy is judged
by its own project check. The typical views and parasitics are read back
but judged by no limit, since sign-off times the slow and fast corners only.
