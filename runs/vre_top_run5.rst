Top run 5: crosstalk buffering turned off
=========================================

Top runs 3 and 4 rebuilt the top on the RTL whose placed setup had reached
-118 ps, with the flow of the first routed runs. Both gave the same figures
up to global routing, and run 4 went on to GDS. At global routing the
router's repair found about 29,000 nets that enter a tile or pass over the
SRAM row and buffered them against crosstalk from neighbouring wires. No
limit of the specification asks for this, and sign-off reads slew from the
libraries' tables alone. The repair added 29,857 buffers, about a sixth of the
top's cells, and the overflow of global routing rose from 212 tracks before
the repair to 894 after it.

The cure is a setting of the router, so it is turned off in the tools'
settings of the top, which are applied before macro placement and kept in
the database for every later stage. A first attempt through the flow
variable that names it changed nothing, and run 4 is that attempt. Run 5
was the first run with the setting in force. The figures at global routing
of both runs are listed below, setup at the slow corner and hold at the
fast corner.

=========================  ==========  ==========
Figure at global route     Run 4       Run 5
=========================  ==========  ==========
crosstalk buffers          29,857      0
standard cells             177,804     139,832
rows used                  44.6%       38.9%
overflow after repair      894         107
setup WNS                  +21.8 ps    +15.4 ps
hold WNS                   +7.8 ps     +6.2 ps
=========================  ==========  ==========

Both runs routed with no violation and met timing in the flow's final
report (run 4 +21.9 ps, run 5 +17.5 ps). The router left 177 faults
uncounted in each, all between the top's M7 supply straps and the routing
blockage that keeps the top's own M7 signals off each tile. The blockage
is no shape of the GDS, so these are not faults of the layout.

Run 5 was not usable for sign-off. Its scan stitch found only one of the 24
column chains and stitched 31 chains through the top's flops, because
repair had split the path from seven scan inputs to the tiles with pairs of
inverters, and the stitch walked over buffers alone. Sign-off also found 69
pins over the slew limit of 320 ps, all on the test_mode tree (worst
451.9 ps), which the flow had never repaired because it held test_mode
constant. Both are fixed in top run 6.
