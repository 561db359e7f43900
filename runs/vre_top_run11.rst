Top run 11: placed paths shortened in the RTL, port units held by regions
==========================================================================

Cause
-----

Top runs 8 to 10 placed at -108.1 ps against the aim of about -37 ps. A
survey of every failing endpoint of run 10's placement, grouped by the
registers at each end, gave five groups beyond the aim, all of them deep
logic rather than long wires.

==================================================  =========  =========
Registers (start to end)                            Worst      Endpoints
==================================================  =========  =========
read master: pairs_xy to product_z_high             -117.4 ps  3
read master: beat_in to fill_write                  -101.7 ps  2
read master: demand_ready to stage_z                -87.0 ps   3
scheduler: u_axis to packet_base                    -44.3 ps   3
scheduler: u_axis to stage4_position                -40.2 ps   4
==================================================  =========  =========

The survey estimates wires from the LEF's layers, so it reads a few ps
from the flow's report (-108.1 ps on the first group).

Fix in the RTL
--------------

Commit aa71e0e changes the top's RTL, after the freeze at 26cee1d, for
these paths only.

- Read master: the pick stage keeps the head item of every bank, and the
  next stage selects one. The pair index is summed from radix-4 multiples
  of the frame strides (0, 1, 2 or 3 times NPX and NPX x NPY, the triples
  formed once a frame) over two adder stages. The response record is
  written a stage after the pick, and the next head record is chosen from
  two candidates held in registers, so that the pop only selects. The
  address reaches the AR register two cycles later than before.
- Scheduler: the next packet and row bases, and each ray's stepped
  position, are summed a cycle ahead. Two assertions check what this
  relies on, that the bases never move in consecutive cycles and that stage
  3 never takes rays in consecutive cycles. Each was seen to fail on a
  broken copy of the scheduler (a walk that stays at count 15, and results
  passed to stage 1 on every cycle), in the basic run.
- Region check: the lookup head takes the late pop from the cache only at
  its last multiplexer. Stream output: the frame's pixel count is formed
  over two cycles.

Every testbench run passes and coverage holds. The workload run gives 0.5243
samples per tile cycle in 15,054 cycles, against 0.5189 in 15,211 cycles at
26cee1d.

Placement
---------

The new netlist placed at -276 ps. The read master's paths were gone, but
the stream output had moved from beside its ports (136, 20 um) to the
north-east of the SRAM row (292, 134 um), and the assembler's delivery
registers spread over 108 um. The placer starts every cell at the middle of
its region, inside the tile array, and units leave it on either side of the
SRAM row, so a small change of the netlist can move whole units. Trial
placements of this netlist, each judged at placement, are listed below.

=====================================================  ==========  =========
Trial                                                  WNS         TNS
=====================================================  ==========  =========
no region                                              -276.5 ps   -152.8 ns
port units' registers alone in a south region          -115.9 ps   -12.7 ns
port units with their logic, before the region check   -73.5 ps    -2.8 ns
and stream output changes
the same after those changes                           -163.1 ps   -12.3 ns
and the read master in a second south region (run 11)  -104.9 ps   -5.2 ns
=====================================================  ==========  =========

A region takes its units' registers and the logic that feeds them or their
output ports, and is sized to those cells at 60% density. The two regions
of run 11 hold the AXI4-Lite registers and the stream output under their
ports (x = 21.0 to 126.7 um) and the read master, bar its pair buffer,
under the read ports (x = 176.7 to 230.7 um), both below the SRAM row, as
the physical plan places them.

Two further trials were not taken. Global placement without timing weights
placed at -636.8 ps. Copies of the reset synchronizer's second stage, one
for each unit, with the port units' copies in their regions, placed at
-91.5 ps, but after routing and the ECO flat hold missed by 19.9 ps on the
read data inputs, whose registers then stood beside their ports.

The worst groups of run 11's placement are the core reset's tree into the
read master's region (-104.9 ps), where the placer's buffers must stand
outside the region, and the brick cache's loop through the prefetch unit
(-91.6 ps from touch_way to t2_second). The aim of about -37 ps is not met.

Results
-------

==========================  ==========  ==========
Figure                      Run 10      Run 11
==========================  ==========  ==========
Cells at synthesis          111,643     112,125
Placed setup (WNS)          -108.1 ps   -104.9 ps
Placed setup (TNS)          -0.90 ns    -5.20 ns
After the tree              +5.9 ps     +7.4 ps
Global route                +14.1 ps    +1.4 ps
Overflow after repair       151         500
Router violations           0           0
Flow final setup            +18.7 ps    +6.1 ps
Flow final hold             +7.9 ps     +5.7 ps
Flat setup after ECO        +11.1 ps    +14.7 ps
Flat hold after ECO         +1.2 ps     +2.9 ps
Cells swapped by the ECO    40          6
Standard cells              137,482     141,287
Standard cell area          22,300 um2  22,958 um2
Insertion delay             586.6 ps    594.7 ps
Flop skew                   106.2 ps    114.2 ps
Hold buffer area            2.23%       2.44%
SLVT share                  5.93%       9.98%
==========================  ==========  ==========

Run 10's placed figures are those of run 8, whose placement it shares, and
its other flow figures are those of its rebuild at commit 04655be. The
project's own checks all passed on run 11 (equivalence of the synthesized
and the final netlist, scan shift of 32 chains, four-state reset), as did
the floorplan check and the early sign-off run on the placed DEF. The
router again lists 192 uncounted shorts between the top's M7 power straps
and the M7 routing blockage over each tile, which has no shape in the GDS.

Sign-off
--------

The sign-off command was started whole on run 11 with four jobs. The
machine ran out of memory after about 40 minutes, with the testbench builds of
other runs beside it, and the command was stopped after thirteen groups
had passed. The remaining items then ran in parts, each with its own output
folder, and a second part was also stopped by the memory limit after four
more groups had passed. The table gives every item's last result.

=====================================  ===============================  ========
Items                                  Result                           Run
=====================================  ===============================  ========
lock, size, structure, design,         PASS                             whole,
placement, crossings, equiv, lvs,                                       stopped
parasitics, electrical, slack,
corners, grid
macros, power, ir, rtl                 PASS                             part 1,
                                                                        stopped
rebuilt, frozen, antenna               N/A                              part 1
clocks                                 PASS (16 of 16)                  part 1b
drc                                    PASS (314 of 1,568 windows)      part 2
routing, gatesim                       PASS (gatesim 24 of 24)          part 3
sdc, constrained, exceptions           PASS                             part 4
bench, goals                           PASS (0.5243 per tile cycle)     part 5
mutants                                OPEN (24 of 30, bar 26)          part 6
levels                                 FAIL (tile run older than RTL)   part 7
=====================================  ===============================  ========

Excerpts of the command's output, one line from each part:

::

    PASS  slack        36 of 36 items passed, 1740 s
    PASS  clocks       16 of 16 items passed, 4979 s
    PASS  drc          3 of 3 items passed, 5419 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1908 s
    PASS  sdc          20 of 20 items passed, 5276 s
    OPEN  mutants      1 of 2 items passed, 1580 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    FAIL  levels       0 of 1 items passed, 0 s
            fail vre_tile: build/signoff/vre_tile.full/report.json says OPEN, but changed
            since: rtl/vre_ray_scheduler.sv, rtl/vre_read_master.sv, rtl/vre_region_check.sv,
            rtl/vre_stream_output.sv

Setup reads +0.6 ps at the slow corner, on m_axis_tready into the stream
output's held register. The stream output now stands beside its ports, and
hold repair put six buffers on that path for the port's zero minimum input
delay. Hold reads +3.7 ps at the fast corner. Static IR drop is 6.9 mV on
VDD (0.99%) and 9.8 mV on VSS (1.40%), against 2.4%. The rtl item notes
that 28 of 105,320 compare points rest on 20,000 random cycles rather than
a proof, among them pairs_xy[7] of the read master and product_high of the
scheduler.

Mutant 9 of the draw, which makes a divider stage read the divisor copy of
the neighbouring group, caught nothing because the copies are always equal.
The command proved that on the RTL of commit 26cee1d, but its proof does
not finish on the new RTL, so the mutant now counts as a survivor and the
top catches 24 of 30 (the CI run at commit 7eee600 and part 6 agree).

Levels failed because the tile's recorded run, tile run 3, was made before
the top's RTL changed, and the command counts it as stale. A new whole run of
the tile was started and stopped unfinished at the end of the session,
after every item that it reached had passed (drc, ir, gatesim and mutants
were still to come). It would stay open on the tile's mutants in any case.
