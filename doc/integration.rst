.. ---------------------------------------------------------------------------
.. integration.rst  Rules for placing the engine in the SoC
.. ---------------------------------------------------------------------------

=================================
Deseronto-VRE integration notes
=================================

Deseronto-VRE is hardened as vre_top, a rectangle of 317.142 x 486.000 um
with every interface and its one clock pin on the south edge. It reads DRAM
through an AXI4 read master, sends pixels on an AXI4-Stream master and is
programmed through an AXI4-Lite slave. It never writes DRAM. The ports and
registers are specified in the Deseronto-VRE interface, and the formats in
the Deseronto-VRE specification.

Every figure below names the run that measured it. Release 1.1 (commit
8523ae8) is the layout of top run 14 with nine copies of tile run 3. Its
release run (run record in runs/) built both from a fresh clone and
signed off both levels, and the sign-off and project-check figures come
from that run unless a row says otherwise. The README's table of targets
compares the same run with every target. Release 1.0 (commit 1e73cda) is
the layout of top run 13, whose RTL lacks the reset and FRAME_CYCLES
behaviour of section 2 and the interface.

The design at commit 949fac2 mends the ray scheduler's descriptor queue
(section 9). Its layout is top run 15 with the same tile run 3. The clean
sign-off run at that commit (run record in runs/) signed off the tile,
and the top failed only its outline goal (section 9), so it is not cut as
a release. Its ports, pin order and hand-off formats are those of
release 1.1, and its die is 8.64 um taller (317.142 x 494.640 um). Where a
figure below is given for release 1.1 alone, the README's table of
targets gives that of top run 15.

1 Clocks
========

1.1 clk and lite_clk_en
-----------------------

The block takes one clock, clk, at 1.35 GHz (740.7 ps). The AXI4-Lite slave
runs on lite_clk, which the block gates from clk with lite_clk_en through
an integrated clock gate. The SoC's clock controller must drive
lite_clk_en from a register clocked by clk, high in every second cycle, and
high in exactly those clk cycles that end at a rising edge of the SoC's
675 MHz clock. lite_clk then rises together with that clock, and the
AXI4-Lite interconnect, the interrupt controller and the reset logic of
lite_rst_n run on it. The two clocks are synchronous, and no path between
them is synchronized.

lite_clk_en is timed like any other clk input, with half the clk period
(370.4 ps) left to the SoC after the mean clock arrival at the block's
registers. The constraints define lite_clk on the gate's output as a pulse
of half a clk period on every second rising edge of clk, so a lite_clk_en
with any other pattern gives a clock that sign-off has not timed.

1.2 Insertion delay
-------------------

The scan converter and the display engine beside the block balance their
trees to 650 ps from their clock pins, and the block is held to at most
650 ps from its clk pin to every flop and SRAM clock pin. The figures below
are measured from the clk pin on the final layout of top run 14, with the
tiles' own trees included.

=======================================  =========  =========  =========  ============================
Quantity                                 Slow       Typical    Fast       Source
=======================================  =========  =========  =========  ============================
latest flop                              578.5 ps   433.2 ps   349.9 ps   project clock check
mean over all 119,170 clock sinks        509.7 ps   380.0 ps   305.8 ps   project clock check
earliest flop                            483.3 ps   357.7 ps   283.1 ps   project clock check
SRAM clock pins, 8 of 10                 427.9 to   321.8 to   259.4 to   project clock check
                                         450.0 ps   331.4 ps   268.2 ps
flop skew                                95.1 ps    75.5 ps    66.8 ps    project clock check
mean at the clk port registers           483.5 ps   358.3 ps   286.7 ps   clocks item
mean at the lite_clk port registers      481.1 ps   355.7 ps   284.1 ps   clocks item
port registers from their mean, clk      15.5 ps    15.5 ps    15.3 ps    clocks item
port registers from their mean, lite     15.6 ps    13.4 ps    12.6 ps    clocks item
clock slew at register pins, worst       not run    52.7 ps    not run    clocks item
=======================================  =========  =========  =========  ============================

The project check's and the clocks item's figures are those of the
release 1.1 run, and equal those of the clean sign-off runs at commits
eec4679 and c23fc0c on the same layout. The project's clock
check runs once at each corner, with that corner's libraries alone
loaded. Its report lists the 20 earliest sinks, which hold
8 of the 10 SRAM clock pins; the other two arrive later than those 20. The
cap is met at the slow corner with 71.5 ps to spare. At that corner a block that balances to 650 ps clocks its
registers 166.5 ps (top run 14) after the mean arrival at this block's clk port
registers. The SoC must either add that delay in front of the clk pin or
time the paths between the blocks with the figures above.

2 Resets
========

The block has two active-low resets, each asserted asynchronously and
synchronized inside the block on both edges. The SoC may assert and release
them at any time, but must hold each for its minimum length. No port
accepts a transfer while the logic behind it is in reset.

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
lite_rst_n. Every unit of the core enters and leaves reset three clk cycles
after rst_n changes at the port. What each reset does alone, including to a
frame in progress, is given in the Deseronto-VRE specification, section 9.2.

The valid outputs of the AXI ports (m_axi_arvalid and m_axis_tvalid on
rst_n, s_axil_bvalid and s_axil_rvalid on lite_rst_n) are held low by their
reset port through a gate, so each is 0 from the first edge at which its
reset is low, while the units behind them enter reset three clk cycles
(core) or two lite_clk cycles (AXI4-Lite) later. The readies fall when
their unit enters reset.

Both reset ports are timed inside the block only, with one clk period from
the port to the first synchronizer stage and no hold check, so the SoC can
drive them from any clock domain. The path from each reset port to its
valid outputs has a constraint of its own: the cycle in which the reset
falls (one clk period for rst_n, one lite_clk period for lite_rst_n), less
the port's output budget. A reset that reaches the port at the start of a
cycle therefore has the valid low at the receiver by the edge that ends
it.

In test mode both synchronizers and the unit reset registers are bypassed,
and the resets act directly from the ports. When test_mode falls, the
synchronizers take over again, so test_mode must stay at 1 for at least two
clk cycles after the last change of rst_n or lite_rst_n. If it falls
sooner, the core can pass through one more reset cycle.

3 Ports
=======

3.1 Pin order
-------------

All 552 ports are placed on M5 along the south edge at a pitch of 0.528 um,
and no port stands on another edge. Their order, west to east, is listed
below with the span of each group in top run 14 (the same as in top run
13), measured from the die's south-west corner.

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

Within a group, buses stand in ascending bit order and the ports of one
interface in the alphabetical order of their names. clk takes the middle
slot of the edge, between m_axi_rdata[16] and m_axi_rdata[17].

3.2 Port budgets
----------------

The block is constrained to leave the share of the period listed below to
the SoC on each port path, as input and output delay. The share is counted
from the mean clock arrival at the block's registers of the port's clock,
whose figures are given in section 1.2. The minimum input and output delay
is 0, so the SoC must hold every input until that mean arrival.

==================  =============  ========  =========  =========  ==========
Interface           Ports          Clock     Period     SoC share  SoC time
==================  =============  ========  =========  =========  ==========
AXI4 read master    m_axi_*        clk       740.7 ps   40%        296.3 ps
AXI4-Stream master  m_axis_*       clk       740.7 ps   45%        333.3 ps
AXI4-Lite slave     s_axil_*, irq  lite_clk  1481.5 ps  50%        740.7 ps
Clock gate enable   lite_clk_en    clk       740.7 ps   50%        370.4 ps
==================  =============  ========  =========  =========  ==========

Every input is taken as driven by a four-times buffer of the ASAP7 library
(BUFx4_ASAP7_75t_L), and every output as loaded with 5 fF. rst_n and
lite_rst_n are asynchronous and have no budget; their paths to the valid
outputs are bounded as section 2 gives. The scan ports keep half
the period in both modes, and are checked for setup in shift mode only.

The worst port paths of the sign-off run are listed below.

========================  ======  =========  ===============================================
Check                     Corner  Slack      Path
========================  ======  =========  ===============================================
input setup               slow    +36.4 ps   m_axis_tready to a clock gate of the stream output
input hold                fast    +1.1 ps    scan_in[26] to a stream output flop's scan input
output setup              slow    +134.9 ps  m_axis_tdata[0] from its port register
output hold               fast    +51.7 ps   scan_out[29] from a read master flop
========================  ======  =========  ===============================================

3.3 Port registers
------------------

The registers of the three bus interfaces stand next to the south edge.
Two placement regions hold the port units between the edge and the
SRAM row, under their pins. The AXI4-Lite registers and the stream output
take the south-west region, and the read master, bar the buffer that fills
the SRAMs, the south-east. Their extent in top run 14 is listed below.

==========  ==================  ================  =========
Region      x (um)              y (um)            Registers
==========  ==================  ================  =========
south_west  24.021 to 123.651   1.080 to 34.560   3,902
south_east  178.049 to 229.399  1.080 to 34.560   2,060
==========  ==================  ================  =========

4 AXI4 and AXI4-Stream connection
=================================

4.1 Read bursts
---------------

The read master has no ID, lock, cache, protection, QoS or region signals.
The interconnect must supply its own values for them, and must return the
responses of the block's bursts in order. The master keeps the burst rules
listed below.

* Every burst is four beats of 32 bytes (ARLEN 3, ARSIZE 5, INCR) at a
  128-byte aligned address, so no burst crosses a 4 KB boundary.
* At most 16 bursts are outstanding, from the address handshake to the
  handshake of the beat with rlast.
* arvalid, once high, holds its address until arready. rready can be low in
  any cycle, and the DRAM side must hold rvalid and the beat until rready.
* At every start both region tables are read, 32 bursts each, before any
  brick pair. Brick pairs then follow in any order, demand misses before
  prefetches.
* A burst with rresp other than 0 on any beat fills its 128 bytes with
  zeros, sets STATUS.axi_error, and lets the frame complete.
* Pairs that lie outside the volume are never read.

On the sustained workload (32 x 32 pixels from a 128-cubed volume, given in
the Deseronto-VRE specification, section 11.1) the frame of the whole
sign-off run reads 605 bursts, 64 of them for the region tables, in 15,243
clk cycles. That is 77,440 bytes in 11.29 us, 6.9 GB/s or 16% of the port's
43.2 GB/s, with all 16 bursts open at the peak. The testbench's DRAM returns
the first beat 100 cycles after the address.

4.2 DRAM layout
---------------

Software writes the volume as brick pairs of 8 x 4 x 4 voxels, 128 bytes
each, so that one burst carries exactly one pair. The layout is listed
below, with NPX = ceil(nx / 8), NPY = ceil(ny / 4) and NPZ = ceil(nz / 4).

=================  ==========================================================
Quantity           Value
=================  ==========================================================
pair of voxel      px = x >> 3, py = y >> 2, pz = z >> 2
pair address       VOLUME_ADDR + ((pz * NPY + py) * NPX + px) * 128
parity class       c = (z & 1) << 2 | (y & 1) << 1 | (x & 1)
class in the pair  bytes 16c to 16c + 15, in half c & 1 of beat c >> 1
volume size        NPX x NPY x NPZ x 128 bytes, at most 16 MiB
=================  ==========================================================

The byte of each voxel within its class is given in the Deseronto-VRE
specification, section 7.1. The region minimum and maximum tables are
4096 bytes each, with region (rx, ry, rz) at byte (rz * 16 + ry) * 16 + rx,
whatever the volume size. Every buffer is aligned to 128 bytes, and bytes
of a pair that lie beyond the volume may hold any value.

4.3 Pixel stream
----------------

The pixel stream carries the pixel's coordinates with its colour, and the
order of pixels within a frame is not specified. The sink must place pixels
by coordinates and can use tlast to find the end of the frame. The sink may
hold tready low at any time. The block then holds pixels in its tiles and
keeps fetching bricks, so a slow sink slows the frame but loses nothing.

5 Software
==========

5.1 Region tables
-----------------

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

5.2 Frame sequence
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

6 Power
=======

6.1 Power on the workload
-------------------------

The sign-off run takes the power of the sustained workload at the typical
corner, with the activity of the workload run simulated without cell
delays. The figures below are those of top run 14 in the release 1.1
run. They are estimates, because each SRAM enters by the power
that its Liberty view and the sign-off configuration state (4 mW for each of
the ten), each tile by the 11.4 mW of its own sign-off run in the same
release run, and the activity leaves out glitches.

=============================================  ==========
Quantity                                       Value
=============================================  ==========
total                                          242.0 mW
tiles and SRAMs                                180.6 mW
top's own cells                                61.4 mW
clock network of the top's own cells           18.3 mW
energy of the workload run (12.2 us)           2,952 nJ
=============================================  ==========

Power at the slow and fast corners was not run.

6.2 IR drop
-----------

The static IR drop limit of 3% of the supply on each rail is shared out as
2.4% in the top and 0.6% in each tile, since the two drops add. Sign-off
takes ideal supplies at the bump points of section 6.3, so the SoC's own
grid and bumps are outside these figures. The worst drops, at 0.70 V, are
listed below.

====  =======================  ========================  ============  ============
Net   Top (top run 14)         Tile (tile run 3)         Sum of both   Left of 3%
====  =======================  ========================  ============  ============
VDD   7.94 mV, 1.13%           1.11 mV, 0.16%            1.29%         1.71%
VSS   9.73 mV, 1.39%           1.32 mV, 0.19%            1.58%         1.42%
====  =======================  ========================  ============  ============

The shares of the limits take the whole 3%, so by budget nothing is left
for the SoC grid. By the measured figures the SoC's drop to the bumps can
take up to 1.71% on VDD and 1.42% on VSS before the block's 3% is used. The
sum is a bound, since the top's worst points lie at the south edge of the
SRAM row and not under a tile. Both figures are static estimates with the
power of section 6.1.

6.3 Bumps and sources
---------------------

The block is fed from bumps every 40 um on each rail, each pad 16 um across
and centred over an M9 strap of its own net. The lattice is listed below,
in um from the die's south-west corner.

====  ====================  =====  ======================  =====
Net   First site            Pitch  M9 strap centres        Sites
====  ====================  =====  ======================  =====
VDD   x 18.58, y 20.0       40 um  x = 8.58 modulo 10      96
VSS   x 43.58, y 40.0       40 um  x = 3.58 modulo 10      77
====  ====================  =====  ======================  =====

The 96 VDD sites stand in 8 columns of 12 and the 77 VSS sites in 7 columns
of 11, every site whose pad lies on the die. Sign-off feeds each bump at
three points 6 um apart along its strap, 288 points on VDD and 231 on VSS.
The SoC's bump map must supply every one of these sites, because the IR
drop of section 6.2 rests on all of them.

7 Physical
==========

The block's layers are listed below. M8 and M9 form a mesh of 1.6 um straps
at a 10 um pitch over the whole die, so every layer from M1 to M9 is used
inside the outline and the SoC must route nothing over the block.

========  ====================================================================
Layers    Use
========  ====================================================================
M1, M2    cell rails
M2 to M6  tile signals, and the tiles' M5 and M6 power straps
M2 to M7  the top's signals, never over a tile, and its M5 to M7 power straps
M5        every port pin, on the south edge
M8, M9    power mesh, with the bumps on M9
========  ====================================================================

The SRAMs are the kit's fakeram_256x128, which has no layout, so the merged
GDS holds an empty cell for each of the ten.

8 Scan
======

The block has 32 scan chains on scan_in[31:0] and scan_out[31:0]. Every flop
of the block is a mux-scan flop, and test_mode opens every clock gate, 1,306
in the top and 542 in each tile, the lite_clk gate among them. The chains
of top run 14 are listed below, as the project's scan check shifted them.

========  =====================================  ======  =============
Chains    Path                                   Flops   Output
========  =====================================  ======  =============
8c to     north through the three tiles of       3,513   inverted
8c + 7    column c, back in the north channel
24 to 31  through the top's own flops            4,356   as shifted in
========  =====================================  ======  =============

The check shifted 256 bits through each chain of the final netlist in
shift mode at 100 MHz, 119,160 flops in all, with no mismatch. The test
modes are listed below.

==========  =======  =========  ========  ===============================================
Mode        scan_en  test_mode  clk       Use
==========  =======  =========  ========  ===============================================
functional  0        0          1.35 GHz  normal operation
shift       1        1          100 MHz   load and unload the chains
capture     0        1          100 MHz   one capture cycle between shifts
==========  =======  =========  ========  ===============================================

With test_mode at 1, lite_clk follows clk and lite_clk_en is not used. In
functional operation scan_en and test_mode must be held at 0. Sign-off
times shift mode at 100 MHz at the slow, typical and fast corners, with the
worst hold at +1.1 ps (fast) and setup at +4,251.2 ps (slow) on top run 14
(slack item of the top's whole run at commit c23fc0c). Capture is
not a mode of the constraints, so it has been neither timed nor simulated.

9 Known limits
==============

The design at commit 949fac2 (tile run 3 and top run 15) was taken through
a clean sign-off run at that commit. The tile read SIGNOFF PASS. The top
passed every item but its outline goal, and so is not signed off: its
die is 317.142 x 494.640 um (156,871 um2) against the 155,000 um2 set at
RTL freeze, because the strip is sized for the top's cells at 55%
utilization and the larger descriptor queue raised their area by 7%.
signoff/pending lists that miss (vre_top:goals) and the testbench's wall
time (bench_seconds). The limits below hold for that design. Release 1.1
(commit 8523ae8) carries the same limits and one fault more: its
descriptor queue of four counts the entries still in the dividers, so a
free tile can wait behind ray setup, against the Deseronto-VRE
specification, section 4.3 (1,837 tile cycles in frame 0 of the workload
run, no pixel wrong). The queue of one entry for every tile at commit
949fac2 mends it.

* The SRAM has a typical timing view only. Its arcs are derated by 10%
  early and late at every corner, and every path through an SRAM is an
  estimate. Power and IR drop are estimates for the reasons of section 6.
  The kit has no layout of the SRAM, so its cell is empty in the GDS.
* The kit has no LVS deck for ASAP7, so LVS traces the metal and vias to
  the cells' pins and extracts no device, and the tiles are traced to their
  pins only. The DRC deck runs on the windows that the sign-off command
  draws, not on the whole die, and markers in rules that the kit's stock
  blocks also break are not judged; the counts are in the run records.
* Equivalence of the final netlist with the RTL is proved with scan_en and
  test_mode at 0, and scan outputs are not compared. Some compare points
  rest on 20,000 random cycles instead of a proof (at the top 28 of
  108,425 in the release 1.1 run).
* Capture mode is neither timed nor simulated (section 8), and power was
  taken at the typical corner only.
* Global routing of top run 15 leaves 453 tracks of overflow, 427 after
  repair (538 and 510 in top run 14), at the east face of the south-west
  region and the mouth of the pin channel between SRAMs 2 and 3, as in
  top run 13. The detailed router
  closes it with no violation. Removing it would need a new port order on
  the south edge, and the order of section 3.1 was kept (record of the
  top's global-route overflow, on top run 13).
* A frame ends when every unit has been idle for two cycles, and the
  collectors count as idle when their registers are empty. A brick request
  still moving south on a return chain is not seen. A monitor run beside
  the twelve testbench runs, and not kept in the project, saw each frame's
  last brick request leave its tile at least 11 clk cycles before the
  frame's last pixel was accepted, so no frame ended with a request in
  flight, but the RTL does not enforce that margin. This was found by
  reading the RTL and has not been seen to fail in a run.
* The testbench catches 26 of 30 drawn mutants of the top (18 of 20 in
  control logic) and 27 of 30 of the tile (18 of 20) in the clean run at
  commit 949fac2 (16 of 20 control mutants of the top in the release 1.1
  run). The survivors change
  no specified outcome, or only the cycle of an event that the
  specification does not bound (Deseronto-VRE specification, section
  12.6).
* The top's whole sign-off run needs up to about 44 GB of memory and must
  run with no other large job beside it. It took 2 hours 18 minutes in the
  release 1.1 run, 2 hours 56 minutes in the clean run at commit 949fac2,
  and about 3 hours 15 minutes on the slower machine of the clean runs at
  commits eec4679 and c23fc0c.
* The twelve testbench runs took 36.9 s at the tile and 42.5 s at the top
  in the clean run at commit 949fac2, the top's over the 40 s of the
  specification (section 12.4), with the sign-off command's other items
  running beside them. They took 33.4 s and 35.1 s in the release 1.1 run,
  and 45 to 51 s on the machine of the clean runs at commits eec4679 and
  c23fc0c.

10 Hand-off views
=================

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

10.1 Content
------------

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

10.2 Abstracts and supply
-------------------------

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
configuration, which measured the static IR drop of top run 14 (VDD 1.13%,
VSS 1.39%) with the grid fed at these sites alone. The SoC's bumps must
therefore land on them, or the drop must be measured again.

10.3 Read-back checks
---------------------

After writing, ``make handoff`` reads every view back in a tool that uses
it and prints one result line a view. The target fails if any check fails.
The checks and their figures from ``make handoff`` in the release 1.1
run, on tile run 3 and top run 14, are listed below; all 22 passed.

=================  ====================================================  ==================  ==================
View               Check                                                 vre_tile            vre_top
=================  ====================================================  ==================  ==================
GDS                opened, one top cell, no empty cell but the SRAM      231 cells           295 cells
LEF and Liberty    linked once into a socket with the netlist's ports,   747 pins,           552 pins,
                   pins equal to the ports, arcs present, for each       1,492 arcs          1,051 arcs
                   corner
Netlist            linked to its cells' LEF and Liberty, at the top the  32,654 instances    150,296 instances
                   tile's hand-off views, with no cell untimed
SPEF               read at each corner, bare drivers only tie cells or   71 bare, all        1,280 bare, all
                   drivers of unloaded nets                              unloaded            unloaded
SDC                read as sign-off reads it, every port delayed but     1 clock             2 clocks
                   rst_n and lite_rst_n
=================  ====================================================  ==================  ==================

The run at commit 397a966 took 1 min 41 s with four threads. Each check was seen to fail once
on a damaged copy of its view (a LEF, Liberty, SPEF, GDS, netlist or SDC
file cut short, a LEF without one pin, and a SPEF cut at the end of a net).

The checks do not compare the abstract with the GDS or the timing views
with flat timing of the layout. Flat timing across the hierarchy is judged
by its own project check. The typical views and parasitics are read back
but judged by no limit, since sign-off times the slow and fast corners only.
