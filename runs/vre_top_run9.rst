Top run 9: ECO for flat timing
==============================

Top run 9 is top run 8 rebuilt from commit dafd014, whose layout up to the
GDS came out identical (+17.88 ps setup and +7.67 ps hold in the flow's
final report, 138,266 standard cells), followed by the new ECO stage.

Cause
-----

Flat timing of run 8 missed setup by 20.1 ps at the slow corner, on the
request queue's path from key2 to winner_idle. The path stays inside the
top, and a session of the top alone with the tile's Liberty views read the
same -20.1 ps, so the tiles were not the cause. Common path pessimism gives
53 ps of the 61 ps between launch and capture clock back, so the clock was
not the cause either. The difference lay in four gates of the data path.

::

    gate                    flow's session   linked netlist
    _137067_ OA332x1 (R)    43.2 ps          71.8 ps
    _137069_ OA222x2 (R)    50.1 ps          64.7 ps
    _137071_ OA332x1 (R)    56.9 ps          77.1 ps
    _137072_ AO21x1 (R)     39.1 ps          47.1 ps

A session that links the Verilog netlist counts the inputs of a gate that
carry one signal as switching together (for _137067_, C1 and C2 come from
the same key bits, and the delay calculation adds 26.9 ps). The flow's own
session, read from its database, leaves that out, and reads the path at
+61.4 ps. The flat check links netlists, so it reads the slower delays.

The hold miss of 0.1 ps at the fast corner ran from v_axis to row_base in
the ray scheduler, through an SLVT full adder with a negative sum delay.

Fix
---

The ECO stage (make eco-top) chooses threshold swaps in flat sessions, one
corner each, and gives the filled database the swapped twins. The twins
share footprint and pin shapes, so no wire moved. The flow's final report
and the GDS merge then ran again on the new database.

=====================  ==========  ==========
Check                  Run 8       Run 9
=====================  ==========  ==========
Flat setup, slow       -20.1 ps    +14.7 ps
Flat hold, fast        -0.1 ps     +3.1 ps
Cells swapped          0           15
SLVT share             7.26%       7.26%
Hold buffer area       2.47%       2.47%
=====================  ==========  ==========

Of the 15 swaps, 14 sped up the setup path (seven RVT cells to LVT and six
LVT cells to SLVT, in one round) and one slowed the hold path (the full
adder from SLVT to RVT). The selection's last sessions verify both corners
with every swap in. Its verify step fails on an empty swap list
(-20.1 ps), and the apply step stops on a list whose cells do not match the
database.

Project checks on the ECO layout
--------------------------------

::

    CHECK vre_top.equivalence_synth 0 0 PASS
    CHECK vre_top.equivalence_final 0 0 PASS
    CHECK vre_top.clock_latency 527.6 650 PASS
    CHECK vre_top.clock_skew 95.2 120 PASS
    CHECK vre_top.flat_setup_wns_slow 14.7 0 PASS
    CHECK vre_top.flat_hold_wns_fast 3.1 0 PASS
    CHECK vre_top.hold_buffer_area 2.47 7.0 PASS
    CHECK vre_top.slvt_share 7.26 32.0 PASS
    CHECK vre_top.scan_shift 32 32 PASS
    CHECK vre_top.xreset 0 0 PASS

The sign-off command was not run on this layout. Its whole run on top run 8
failed clocks on port-register skew, and top run 10 takes the ECO onto a
tree built for that.
