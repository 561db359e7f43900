Top run 8: integration on the five-slot tile
============================================

Run 8 built the top from commit 1a1a9ee, with the top RTL whose placed
setup had reached -118 ps on the first tile's views, and the views of tile
run 3. The tile grew from 83.9 to 92.4 um, so the die grew to 317.1 x
480.3 um, and the bump lattice was written again for it (173 sites, one
more row). Floorplan to GDS took about four minutes on eight threads.

=================  =========  =========  ========  ===========  ==========
Stage              WNS (ps)   TNS (ns)   Hold      Std cells    Overflow
=================  =========  =========  ========  ===========  ==========
placement          -108.1     -0.90      -14.3     129,065
clock tree         +5.7       0          +6.0      136,799
global route       +18.6      0          +8.0      138,266      106
final              +17.9      0          +7.7      138,266
=================  =========  =========  ========  ===========  ==========

The detailed router ended with no violation. Sign-off read +26.4 ps of
setup at the slow corner and +5.4 ps of hold at the fast corner, with the
tile's Liberty views, and the flow gate passed.

The project's checks on the final layout gave the figures below.

::

    CHECK vre_top.hold_buffer_area 2.47 7.0 PASS
    CHECK vre_top.slvt_share 7.26 32.0 PASS
    CHECK vre_top.clock_latency 527.6 650 PASS
    CHECK vre_top.clock_skew 95.2 120 PASS
    CHECK vre_top.flat_setup_wns_slow -20.1 0 FAIL
    CHECK vre_top.flat_hold_wns_fast -0.1 0 FAIL
    CHECK vre_top.scan_shift 32 32 PASS
    CHECK vre_top.xreset 0 0 PASS
    CHECK vre_top.equivalence_synth 0 0 PASS
    CHECK vre_top.equivalence_final 0 0 PASS

The clock check now takes skew over the 117,443 flops of the top and its
tiles and counts the ten SRAMs for insertion delay only. The SRAMs are
clocked from 397 to 432 ps, ahead of the flops' mean of 468 ps, as the
SRAM clock join intends. With the SRAMs counted in skew, top run 7 had
read 135.4 ps.

Flat timing reads the top with every tile's netlist and parasitics. Its
setup miss is the path that top run 7 showed, from key2 to winner_idle in
the request queue: 15 levels of RVT cells, launched at 483.7 ps and
captured at 422.1 ps. The flow and sign-off time the same path with the
tiles as Liberty views and find it met, and the cause of the 61 ps
difference in the capture clock was not found. The hold miss of 0.1 ps
runs through a full adder in the ray scheduler. Both are open, and an ECO
on the routed database (a faster cell on the setup path and a delay cell
on the hold path) is the next step.

Whole sign-off run
------------------

Run 8 was rebuilt from commit dafd014 with identical figures, and the
sign-off command ran whole on its layout (before any ECO), in both modes
and at every corner, with four jobs, in 2 hours 25 minutes. The summary
line and the failing checks read:

::

    SIGNOFF FAIL vre_top (not signed off): 26 passed; failed: clocks, levels;
      open: mutants
    fail port_skew/func/SS/clk: 0.043698 ns (at most 0.037035),
         u_brick_path.u_read_master.m_axi_araddr[21]$_DFFE_PP_/CLK at 0.492,
         mean 0.4483; 23 of 638 port registers over
    fail port_skew/func/TT/clk: 0.037082 ns (at most 0.037035), ...; 3 of 638 over
    fail vre_tile: no run of its own has judged this GDS
    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Slack passed (+26.4 ps setup at the slow corner, +5.4 ps hold at the fast
one), as did drc (on 314 of the die's 1,568 windows, drawn by the command),
lvs, routing, electrical, ir, power (131.2 mW), gatesim (24 of 24), rtl,
equiv, crossings, sdc, constrained and exceptions. The testbench's runs
took 41 s in all, 1 s over the 40 s that the command notes. The figures
went to runs/signoff.csv. The clocks failure is taken up in top run 10.
The levels failure needs the tile's own run on this machine, which was
lost with the earlier build folder, and the tile was run again.
