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
