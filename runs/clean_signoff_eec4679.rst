Clean sign-off run at commit eec4679
====================================

Commit eec4679 mends two faults of the top's RTL in release 1.0.
FRAME_CYCLES read as a live count while a frame ran, and was cleared by the
next start; it now takes the frame's count in the cycle that raises done
and holds it until the next frame completes. The AXI valid outputs
(m_axi_arvalid, m_axis_tvalid, s_axil_bvalid, s_axil_rvalid) stayed at their
last value for three clk edges (core) or two lite_clk edges (AXI4-Lite)
after their reset port fell, because the resets reached the valid
registers only through their synchronizers; each valid port is now held
low by its own reset port outside test_mode. The tile's RTL is unchanged.

Commit eec4679 was cloned afresh, build/ was made a link to an empty
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran at its default of
eight threads from 04:57 UTC on 2026-12-27. It synthesized and laid out
both levels from the RTL, ran the sign-off command whole on the tile and
then on the top, and then every project check.

1 Testbench
===========

The testbench gained a monitor and directed stimulus for both faults.

* In every run a monitor fails m_axi_arvalid or m_axis_tvalid if it is
  not 0 at a clk edge that samples rst_n low, and s_axil_bvalid or
  s_axil_rvalid likewise at a lite_clk edge that samples lite_rst_n low,
  with no grace cycles. An unknown value counts as high.
* The core_reset run resets a frame whose first region-table burst waits
  on arready, and holds a pixel on tready when it resets a frame in
  mid-traffic. The lite_reset run resets the slave while a write response
  waits on bready, and again while a read response waits on rready.
* FRAME_CYCLES is read after every start write and at a quarter, half and
  three quarters of the pixels of every frame the bench waits on and
  before its last pixel. It must read 0 before the first completed frame
  and the previous frame's count after it. A reset in the done handshake
  checks it cleared (rst_n) or kept (lite_rst_n).

Each check was run in the simulator, with every register starting at 0,
on the RTL of release 1.0, on that RTL with one of the two mends alone,
and on commit eec4679, all twelve runs each time. The results are listed
below. In four states the runs on release 1.0 also fail in every run at
power-up, where the valid outputs are unknown until the reset reaches
their registers.

========================  ==================  ======================================
RTL                       Runs that fail      Checks that fail
========================  ==================  ======================================
release 1.0               12 of 12            FRAME_CYCLES in every run, valid in
                                              reset in core_reset, lite_reset and
                                              handshakes
FRAME_CYCLES mend only    3 of 12             valid in reset (core_reset, lite_reset,
                                              handshakes)
valid mend only           12 of 12            FRAME_CYCLES
eec4679                   0 of 12             none
========================  ==================  ======================================

On the RTL of release 1.0, for example, the lite_reset run read

::

    CHECK FAIL reset: bvalid 1 rvalid 0 at lite_clk edge 1 with lite_rst_n low
    CHECK FAIL reset: bvalid 1 rvalid 0 at lite_clk edge 2 with lite_rst_n low
    CHECK FAIL reset: bvalid 1 rvalid 0 at lite_clk edge 3 with lite_rst_n low

and the basic run

::

    CHECK FAIL frame_cycles: FRAME_CYCLES reads 2434 past 8 pixels with 9 of 32 pixels accepted, expected 0
    CHECK FAIL frame_cycles: FRAME_CYCLES reads 0 after the start write with 0 of 32 pixels accepted, expected 2574

On the mended RTL the twelve runs simulate within 812 clk cycles a run of
what the testbench of release 1.0 simulates (stall, 9,849 against 10,661),
and the workload run's 16,481 cycles are unchanged.

2 Layouts
=========

The tile's RTL is unchanged, and the rebuilt tile is tile run 3: every
sign-off figure of the tile equals the release run's, and the tile's
hand-off views, written from the working build of the same
commit, equal those of release 1.0 byte for byte but for the GDS date
stamps. The top is top run 14, whose flow figures are listed below
(slow corner for setup, fast for hold).

==============  =========  ========  ========  =============
Stage           WNS        TNS       Hold      Overflow
==============  =========  ========  ========  =============
placement       -50.8 ps   -1.56 ns
clock tree      +2.0 ps    0
global route    +17.6 ps   0                   538, then 510
final           +18.5 ps   0         +6.4 ps
==============  =========  ========  ========  =============

The final layout holds 157,939 standard cells of 24,439 um2. The ECO
stage gave 11 cells their faster twins, which took the flat setup slack
at the slow corner from +2.7 ps to +14.7 ps, and the detailed router ends
with no violation. The picture below (``make picture-top``) is of this
layout.

.. image:: vre_top.png

The wall time of each step and the peak memory of its largest process
are listed below, from the run's times.txt, and for the top's whole
run as it stood when this record was written.

======================================  ===============  ===========
Step                                    Wall time        Peak memory
======================================  ===============  ===========
tile, RTL to GDS and views              115 s            1.1 GB
top, RTL to GDS and the ECO stage       503 s            3.5 GB
tile sign-off, whole                    1,935 s          10.1 GB
top sign-off, whole                     not finished     about 44 GB
                                        (over 7,000 s)   in all
======================================  ===============  ===========

Every step took 1.3 to 1.7 times as long as in the release 1.0 run on
the machine of that run. A CI run started beside the top's whole run was
stopped twice by a memory guard, at 3.7 GB and 5.7 GB free, to keep the
sign-off run alive.

3 Sign-off lines
================

The tile read SIGNOFF PASS. Its lines are given below without the notes
and times. The clone had no lock folder beside it, so the lock item was
not applicable; ``signoff run ... --only lock`` passed at both levels in
the working checkout of the same commit, whose limits files are those of
the clone. The record item wrote the tile's figures to runs/signoff.csv
and they equal the committed ones, so the file is unchanged.

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vre_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top's whole run had not ended when this record was written, and it was then stopped, because its DRC windows could not finish before the end of the session. Its lines up to then are given below in the same way.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        15 of 15 items passed
    PASS  power        3 of 3 items passed
    PASS  coverage     4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  lvs          7 of 7 items passed

23 items had passed and none had failed. Mutants, routing, drc, levels, goals and record had not reported. DRC checks 314 windows of the die and had finished 87 of them, at about one a minute, and the mutant runs had started 21 of the 50 mutants.

The sign-off command also ran lvs, routing, clocks and exceptions alone on the same build beside the whole run (``--only``, its own output folder). By the time of this record it read

::

    PASS  lvs          7 of 7 items passed

4 Project checks
================

Every project check passed on the clean run's build, 53 results in all,
run by ``make checks`` in the clone beside the top's whole run, and the
floorplan checks of both levels passed.

::

    CHECK vre_tile.equivalence_synth 0 0 PASS
    CHECK vre_tile.equivalence_final 0 0 PASS
    CHECK vre_tile.clock_latency 232.5 650 PASS
    CHECK vre_tile.clock_skew 32.3 120 PASS
    CHECK vre_tile.clock_latency_typical 171.6 650 PASS
    CHECK vre_tile.clock_skew_typical 26.0 120 PASS
    CHECK vre_tile.clock_latency_fast 136.7 650 PASS
    CHECK vre_tile.clock_skew_fast 24.2 120 PASS
    CHECK vre_tile.hold_buffer_area 1.91 7.0 PASS
    CHECK vre_tile.slvt_share 11.24 32.0 PASS
    CHECK vre_tile.scan_shift 8 8 PASS
    CHECK vre_tile.xreset 0 0 PASS
    CHECK vre_top.equivalence_synth 0 0 PASS
    CHECK vre_top.equivalence_final 0 0 PASS
    CHECK vre_top.clock_latency 578.5 650 PASS
    CHECK vre_top.clock_skew 95.1 120 PASS
    CHECK vre_top.clock_latency_typical 433.2 650 PASS
    CHECK vre_top.clock_skew_typical 75.5 120 PASS
    CHECK vre_top.clock_latency_fast 349.9 650 PASS
    CHECK vre_top.clock_skew_fast 66.8 120 PASS
    CHECK vre_top.flat_setup_wns_slow_func 14.7 0 PASS
    CHECK vre_top.flat_setup_tns_slow_func 0.0 0 PASS
    CHECK vre_top.flat_hold_wns_slow_func 18.7 0 PASS
    CHECK vre_top.flat_hold_tns_slow_func 0.0 0 PASS
    CHECK vre_top.flat_setup_wns_fast_func 184.1 0 PASS
    CHECK vre_top.flat_setup_tns_fast_func 0.0 0 PASS
    CHECK vre_top.flat_hold_wns_fast_func 5.1 0 PASS
    CHECK vre_top.flat_hold_tns_fast_func 0.0 0 PASS
    CHECK vre_top.flat_setup_wns_slow_shift 4228.9 0 PASS
    CHECK vre_top.flat_setup_tns_slow_shift 0.0 0 PASS
    CHECK vre_top.flat_hold_wns_slow_shift 18.7 0 PASS
    CHECK vre_top.flat_hold_tns_slow_shift 0.0 0 PASS
    CHECK vre_top.flat_setup_wns_fast_shift 4388.4 0 PASS
    CHECK vre_top.flat_setup_tns_fast_shift 0.0 0 PASS
    CHECK vre_top.flat_hold_wns_fast_shift 5.1 0 PASS
    CHECK vre_top.flat_hold_tns_fast_shift 0.0 0 PASS
    CHECK vre_top.hold_buffer_area 5.59 7.0 PASS
    CHECK vre_top.slvt_share 7.23 32.0 PASS
    CHECK vre_top.scan_shift 32 32 PASS
    CHECK vre_top.issue_slots_workload 0 0 PASS
    CHECK vre_top.issue_slots_basic 0 0 PASS
    CHECK vre_top.issue_slots_faces 0 0 PASS
    CHECK vre_top.issue_slots_sizes 0 0 PASS
    CHECK vre_top.issue_slots_termination 0 0 PASS
    CHECK vre_top.issue_slots_stall 0 0 PASS
    CHECK vre_top.issue_slots_empty 0 0 PASS
    CHECK vre_top.issue_slots_errors 0 0 PASS
    CHECK vre_top.issue_slots_core_reset 0 0 PASS
    CHECK vre_top.issue_slots_lite_reset 0 0 PASS
    CHECK vre_top.issue_slots_both_resets 0 0 PASS
    CHECK vre_top.issue_slots_handshakes 0 0 PASS
    CHECK vre_top.issue_slots_resident_share 100.00 100.00 PASS
    CHECK vre_top.xreset 0 0 PASS

5 Views
=======

``make handoff`` wrote the views of both levels from the clean run's
databases and read each back, 22 checks, 11 a level, all passed. The
views are listed below with their size in bytes and the first 16 digits
of their SHA-256 sum. Every tile view but the GDS equals release 1.0's
byte for byte, and the tile's GDS has the same size.

::

    vre_tile/notes.txt                       1050  5fe491d7aff51252
    vre_tile/vre_tile.gds                50437440  d461ae4d0058c5ca
    vre_tile/vre_tile.lef                  122616  2ea983dfd778ec7a
    vre_tile/vre_tile.v                   4265952  e3898c75ba1ec81e
    vre_tile/vre_tile_fast.lib            2025599  25dddfdc5ea43a70
    vre_tile/vre_tile_fast.spef          45539551  8f1ea7f479745c81
    vre_tile/vre_tile_func.sdc               2712  ac82296431dcb2b0
    vre_tile/vre_tile_shift.sdc              2316  6062eb8c93acc739
    vre_tile/vre_tile_slow.lib            1954766  203d5f2058bc5cda
    vre_tile/vre_tile_slow.spef          45539551  8f1ea7f479745c81
    vre_tile/vre_tile_typical.lib         2021531  5f65606059a10b04
    vre_tile/vre_tile_typical.spef       45539551  8f1ea7f479745c81
    vre_top/notes.txt                        6698  8f83e45ab597c934
    vre_top/vre_top.gds                 262583646  c5d6ce6cc950c8cf
    vre_top/vre_top.lef                     89810  042678899450baba
    vre_top/vre_top.v                    19636136  40e9a39c8c32b9a6
    vre_top/vre_top_fast.lib              1427855  dca7d349852fd612
    vre_top/vre_top_fast.spef           227403071  79b51571bfdeed6a
    vre_top/vre_top_func.sdc                 8219  28cd5d6318e3c6e3
    vre_top/vre_top_shift.sdc                4274  6f1eda73f16f3aed
    vre_top/vre_top_slow.lib              1419668  deb34ff853067511
    vre_top/vre_top_slow.spef           227403071  79b51571bfdeed6a
    vre_top/vre_top_typical.lib           1437618  eb1a6643814223d9
    vre_top/vre_top_typical.spef        227403071  79b51571bfdeed6a

6 What did not run, and weaknesses
==================================

The top's whole sign-off run had not ended when this record was written,
so commit eec4679 is not signed off at the top, runs/signoff.csv was not
written for the top, and no release run was made of this commit. No
local CI run finished beside it (section 2). Power at the slow and fast
corners and capture mode were not run, as in release 1.0.

The testbench's new checks have known gaps.

* The valid monitor skips edges with test_mode high, where the units
  take the reset ports directly; the first edge after a reset in
  test_mode is checked only by the bench's older check one edge later.
* A read of FRAME_CYCLES that ends after the frame's last pixel accepts
  either the previous count or the new one, so an update anywhere between
  the last pixel and STATUS.done passes. The count itself is bounded by
  the first and last pixel and the start write, not checked to the cycle.
* FRAME_CYCLES is read at fixed points of a frame, so a short wrong value
  between them would not be seen.
* Each valid output is reset while waiting in one directed case, at one
  phase; the other cases come from the bench's random reset placement.
* The check of unknown valids at power-up acts only in a four-state
  simulator.
