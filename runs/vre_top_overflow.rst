Top global-route overflow: where it lies and what was tried
============================================================

Top run 13 (RTL of commit 3f4400a, flow of commit 274a44a) left 868 tracks
of overflow after the global router's own congestion iterations, on 867
gcell edges, 487 of them short of tracks. After timing repair and the tile
clock balance it ended at 338 tracks on 335 edges, every one with free
tracks left, and the detailed router closed it with no violation. The
figures below are the global router's own lines from the run's log.

::

    [INFO GRT-9038] Overflow: 868 tracks on 867 gcell edges, 487 edges short of tracks.
    [INFO GRT-9011] Tightest area (93.5, 34.2) (95.8, 36.5) um: 106% of what detailed
                    routing can fill; 0.2% of the die is above 100%.
    M4  1635607  554061  33.87%  2 / 0 / 110
    M6  1171695  424221  36.21%  2 / 0 / 158
    [INFO GRT-9010] 335 gcell edges exceed the adjusted capacity by 338 tracks; all have free tracks.

1 Where
=======

The map (runs/vre_top_congestion.png, ``make congestion-top``) draws the
edges that overflow after the last repair over the strip, red where
horizontal tracks run short and blue where vertical ones do. The placement
regions of the port units are outlined in green. All of the overflow lies
in three places around the pin channel between SRAMs 2 and 3, which stands
over the south-west region.

.. image:: vre_top_congestion.png

* The east face of the south-west region (x = 118 to 124 um, y = 0 to
  35 um) is short of horizontal tracks. 1,317 nets have pins on both sides
  of x = 122 um and at least one pin in the south band: the region's
  registers and logic on one side, and on the other the frame control, ray
  scheduler and apron assembler cells that fill the band between the
  regions.
* The mouth of the channel between SRAMs 2 and 3 (x = 81 to 110 um, at the
  row's south edge, y = 34.6 um) is short of vertical tracks, where the
  region's nets turn north into the channel.
* The pin edges of SRAM 2 (x = 80.8 um) and SRAM 3 (x = 110.3 um), from the
  row's south edge to about y = 75 um, are short of horizontal tracks on
  gcells whose capacity is 6 to 8, where the M4 pin stubs meet the channel's
  wiring. The other four pin channels show none.

Top run 8, before the placement regions, ended at 106 tracks. The regions
came with run 11 (500) and packed the AXI4-Lite registers and the stream
output at 60% into the band up to the SRAM row, so that all their traffic
to the rest of the strip passes the region's east face and the one channel
mouth above it.

2 What was tried
================

Each attempt ran from the floorplan (or, for the layer reserve, from the
clock tree of run 13) to global routing on scratch copies, four threads,
with the RTL and tile views of run 13. The first two were also taken
through routing and the ECO stage.

==========================  ===========  =========  ===========  ==========  =============  ===============
Attempt                     First route  Edges      After        Tightest    Setup at       Tree latency
                            (tracks)     short      repair       gcell       global route   (ps)
==========================  ===========  =========  ===========  ==========  =============  ===============
run 13 (regions at 60%)     868          487        338          106%        +17.2 ps       290 to 543
regions at 50%              701          487        197          107%        +11.6 ps       339 to 632
regions at 45%              344          0          339          110%        +8.2 ps        296 to 554
pin edges, mouths at 40%    818          0          787          110%        +10.2 ps       333 to 600
the same, regions at 45%    368          0          324          108%        +16.3 ps       322 to 590
M4 to M7 reserve 0.10       35           0          26           121%        +3.1 ps        290 to 543
==========================  ===========  =========  ===========  ==========  =============  ===============

* Wider regions (less dense, 50% and 45%) spread the region's own wiring.
  At 45% no edge was short of tracks after the first route, but after repair
  the overflow stood where it was, because the same nets still cross the
  same face and mouth. At 50% the tree builder gave a tree 90 ps longer,
  which would have taken the insertion delay near its 650 ps limit, and
  both trials read flat setup of -25.1 and -10.8 ps before the ECO stage
  (run 13: +14.7 ps with no swap).
* Partial blockages of 40% density, 4 um wide, along every SRAM pin edge and
  across every channel mouth during global placement cleared the cells
  there, but moved more of the channel's logic against the region's face
  and doubled the overflow at SRAM 3's pin edge. The pin-edge overflow is
  the M4 stubs' own demand, not the cells' local wiring.
* A reserve of a tenth of the tracks on M4 to M7, in place of the
  platform's quarter, left 26 tracks after repair on the same placement.
  It only moves the line that the overflow is measured against: the
  global router's own estimate of what detailed routing can fill rose to
  121% at SRAM 3's pin edge and to 1.3% of the die above 100% (run 13: 0.2%),
  and setup at global route fell from +17.2 to +3.1 ps.

3 Outcome
=========

No attempt removed the overflow without a cost in timing or in what the
detailed router must close, so the flow stays as in top run 13. The
overflow lies where the south-west region's traffic meets the SRAM row at
one pin channel, and the detailed router closes it in every run with no
violation. Removing it needs that traffic to leave the region by more than
one channel, which means moving the port units or the ports' order on the
south edge. That would change the pin order given in the integration notes
and the port budgets' placement, and it was not attempted.
