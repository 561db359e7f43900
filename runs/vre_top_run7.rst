Top run 7: full chain reorder and sign-off items
================================================

Run 7 took run 6's placement through the clock tree again with the fixed
reorder, which now walks each chain over the buffers that placement repair
put between its flops. All eight chains of the top's flops were reordered
whole (4,140 flops each, 4,141 in the last), against two chains cut short
at 798 and 413 flops in run 6. The flow met timing at every stage after the
tree and routed with no violation. The tile views in use are the tile's
first ones (83.916 x 83.700 um), with a typical view written from the same
layout.

=========================  ==========  ==========
Figure                     Run 6       Run 7
=========================  ==========  ==========
setup WNS, global route    +9.5 ps     +26.6 ps
setup WNS, final           +18.9 ps    +31.8 ps
hold WNS, final            +5.9 ps     +7.8 ps
standard cells, final      144,620     139,367
overflow, global route     2,197       4,386
router violations          0           0
=========================  ==========  ==========

Sign-off's timing items passed on run 7, with the tiles timed by their
Liberty views. Setup read +38.0 ps at the slow corner and hold +5.7 ps at
the fast corner, in both modes, and the electrical item passed 13 of 13,
with no slew miss left on the test_mode tree. The slack item still reports
one failure, on the pending list rather than the layout:

::

    fail pending/*: nothing fails under the pending row vre_top:slack: remove the row

The layout items of sign-off all passed on run 7: placement, grid, macros,
routing (0 violations), power (132.1 mW on the workload, an estimate, since
the tile and the SRAM enter by their Liberty alone) and static IR drop
(1.52%, against the top's share of 2.4%). The structure item failed first
on 13 constant burst outputs (ARLEN, ARSIZE and ARBURST) and 4 unread
address bits of the AXI4-Lite port, all as the interface specifies. They
are now listed with their reasons, and the item passes (7 of 7). The
crossings item failed on two entries:

::

    fail unlisted/func: 24 crossings with no [[crossing]] entry: scan_in[23]
         (asynchronous) to g_column[2].g_row[0].u_tile.scan_in_data[7] (clk)
    fail other/rst_n: rst_n, lite_rst_n: matches no crossing that an earlier
         entry has not taken

The column chains' scan inputs are now listed as static in func mode, where
scan_en holds the tiles' scan muxes, and the entry for the resets in shift
mode is dropped, since sign-off no longer searches that mode. The item then
passed (5 of 5).

The project's own checks gave the results below.

::

    CHECK vre_top.scan_shift 32 32 PASS
    CHECK vre_top.hold_buffer_area 2.20 7.0 PASS
    CHECK vre_top.slvt_share 8.76 32.0 PASS
    CHECK vre_top.clock_latency 535.5 650 PASS
    CHECK vre_top.clock_skew 135.4 120 FAIL
    CHECK vre_top.flat_setup_wns_slow -18.4 0 FAIL
    CHECK vre_top.flat_hold_wns_fast 4.7 0 PASS

Every chain now shifts. The skew runs from the SRAM clock pins, 50 ps ahead
of their registers by design (400 ps at the earliest), to the read master's
beat_word registers (535.5 ps), and the registers alone spread over about
100 ps. It is a fault of the tree and stays open. The flat setup miss is one
path of 15 logic levels in the request queue, from key2 to winner_idle,
whose capture clock arrives 56 ps before its launch clock. The flow read
+31.8 ps on this layout and sign-off +38.0 ps with the tiles' Liberty
views, so the miss shows only in the flat session. Why the two sessions differ
by 56 ps on a path inside the top was not found.

The corners and parasitics items passed (11 of 11, 3 of 3). Not run on
this layout: sign-off's clocks item (more than 20 minutes on run 6 without
an answer, so it was stopped), DRC and LVS. The sdc, constrained and
exceptions items were stopped unfinished after 30 minutes. The tile views
are the first tile's, and the figures move when the re-closed tile hands
over new ones.
