Top run 6: scan stitch and test_mode tree
=========================================

Run 6 repeated run 5 with two fixes. The stitch now walks from each scan
input over buffers and inverters alike, and stops the flow when any scan
input of a tile is left off a column chain. It found all 24 column chains
and stitched the top's flops into 8 chains of 4,140. The layout flow now
leaves test_mode free within the shift period, as it already did for
scan_en, so that repair sees the slew of its tree. Sign-off still holds
both at 0 in func mode.

Sign-off's electrical check passed on run 6 (13 of 13 items, where run 5
had failed slew in both modes on the 69 test_mode pins). Its slack check
read +25.0 ps of setup at the slow corner, and missed hold at the fast
corner on one endpoint by less than 1 fs:

::

    fail hold/func/FF: -0.000828 ns (at least 0), scan_in[27] to
         u_brick_path.u_read_master.m_axi_araddr[35]$_DFFE_PP_/SI

The project's scan shift check still failed, on a chain net that reached
two scan inputs:

::

    scan_shift.py: vre_top: the chain from net25247 reaches flop 107906, flop 107863

The reorder after the clock tree walked each chain by the scan input that
sits directly on a flop's output net. Placement repair had put buffers on
some of those nets, so the walk stopped early (chain 25 at 798 of 4,140
flops, chain 28 at 413) and the flops after the stop kept their old scan
input while the reordered part took a new one. The same fault was present
in runs 4 and 5. The reorder now walks over buffers and inverters, removes
the buffers that a moved scan input leaves without load, and stops the flow
unless its chains hold every scan flop of the top. Top run 7 carries the
fix.

The figures of the flow in runs 5 and 6 are listed below. The overflow of
global routing rose to 2,197 tracks before repair, gathered on M4 and M6
along the south edge between x = 60 um and 140 um, where the port logic and
the test_mode tree's new buffers stand. The detailed router closed it with
no violation. Its cause was not isolated further.

=========================  ==========  ==========
Figure                     Run 5       Run 6
=========================  ==========  ==========
setup WNS, placement       -133.3 ps   -79.8 ps
setup WNS, global route    +15.4 ps    +9.5 ps
setup WNS, final           +17.5 ps    +18.9 ps
hold WNS, final            +7.4 ps     +5.9 ps
standard cells, final      139,832     144,620
overflow, global route     148         2,197
router violations          0           0
=========================  ==========  ==========
