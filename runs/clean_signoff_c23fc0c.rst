Clean sign-off run at commit c23fc0c
====================================

Commit c23fc0c holds the design of commit eec4679, which mends the two
faults of the top's RTL in release 1.0 (FRAME_CYCLES and the AXI valid
outputs in reset; record of the clean sign-off run at eec4679). The
commits between the two change documents, run records and one project
row of signoff/pending only; the RTL, testbench, constraints, flow and
sign-off configuration are the same files. The clean run at eec4679
signed off the tile but did not finish the top's whole run, so this run
was made to finish it.

Commit c23fc0c was cloned afresh and build/ was made a link to an empty
folder. The steps of ``make signoff SIGNOFF_FLAGS=--record`` were run by
hand, in an order that let the top's long run start first:

1. ``make gds-tile views-tile`` and ``make eco-top``, both layouts, from
   10:07 UTC on 2026-12-27;
2. the top's whole sign-off with the command line of ``make signoff``
   (``signoff run signoff/vre_top.toml -D tile_views=... -j 4 --record``),
   from 10:17 UTC;
3. beside it, once its memory allowed: both floorplan checks and
   ``make checks`` (12:17 to 12:25 UTC), ``make handoff`` (12:27 to
   12:30 UTC) and the tile's whole sign-off (``signoff run
   signoff/vre_tile.toml -j 4 --record``, 12:51 to 14:18 UTC).

That order was wrong for the top. The sign-off command looks for the
tile's own whole run on the same GDS once in a top run, when the first
item that needs it asks (the power item, which counts each tile with the
power of its own run), and keeps the answer for the rest of the run; the
power item's note and the levels item of this run show it. The
tile's run did not exist when the top's power item ran, so the top's
power counted the tiles by their Liberty views alone, and its levels
item, judged last, failed with "no run of its own has judged this GDS",
although the tile's whole run on that GDS had read SIGNOFF PASS by then.
``make signoff`` runs the tile first, as the sign-off command's help on
levels asks, and a top run started after the tile's has ended is not
affected.
To let the levels item see the tile's run, the top's sign-off process was
held (stopped by signal) from 13:28 UTC, with 301 of its 314 DRC windows
done, until the tile's run ended at 14:18 UTC; the windows already started
ran to their end while it was held. That did not help, for the reason
above. A first start of the tile's run at 12:35, at the command's
default of one job a core, was stopped after two minutes by a memory
guard (under 6 GB free) to keep the top's run alive, and restarted with
four jobs.

1 Layouts
=========

The rebuilt layouts are tile run 3 and top run 14, those of the clean run
at eec4679: the top's final netlist after the ECO stage has the same
SHA-256 sum as that run's (40e9a39c8c32b9a6...), and every hand-off view
(section 5) equals that run's byte for byte but the two GDS files, which
differ in their date stamps and have the same sizes. The layout figures in
the record of the clean run at eec4679 (top run 14: WNS +18.5 ps, hold
+6.4 ps, 157,939 cells, 510 tracks of global-route overflow after repair,
11 ECO swaps, no detailed-route violation) therefore hold here.
The picture below (``make picture-top``, drawn from the DEF of top run
14 with no wiring) is of this layout.

.. image:: vre_top.png

======================================  ===============  ===========
Step                                    Wall time        Peak memory
======================================  ===============  ===========
tile, RTL to GDS and views              115 s            1.1 GB
top, RTL to GDS and the ECO stage       506 s            3.5 GB
top sign-off, whole                     14,665 s, of     33.9 GB
                                        which 2,982 s
                                        held
tile sign-off, whole, beside the top    5,187 s          10.1 GB
top power item alone, after the tile    1,200 s          8.6 GB
project checks, beside the top          382 s            3.4 GB
======================================  ===============  ===========

The peak memory is that of the largest process of each step, from GNU
time. The top's sign-off process alone held 22 to 33 GB through its run,
on a machine of 48 GB. Without the hold the top's run took about 11,700 s.
Its DRC (314 windows, four at a time) ran beside the other items from the
run's first half hour and alone for the last 77 minutes.

2 Sign-off lines
================

The tile read SIGNOFF PASS, 27 items (the lock item compared the locked
limits this time). Its record item wrote the tile's 14 figures to
runs/signoff.csv, and they equal the committed ones. The lines are given
below without the notes and times.

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top read SIGNOFF FAIL with levels its only failed item, for the
reason given above. Every other item passed. Its lines are given below in
the same way.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vre_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The failed item read

::

    FAIL  levels       0 of 1 items passed
            fail vre_tile: no run of its own has judged this GDS; see 'signoff help levels'

and the power item's note "the power of vre_tile, fakeram_256x128 is only
what Liberty and power.macro_mw state, if anything".

The top's record item wrote its 15 figures to runs/signoff.csv. Its power
figure, 139.4 mW, leaves out the tiles' own power, so it is not the
figure of a sign-off run. The power item alone (``signoff run ... --only
power --record``, its own output folder) was then run on the same build,
with the tile's whole run in place, and read "PASS  power  3 of 3 items passed", with the note "each vre_tile
counts with the 11.4 mW of its own run" and the figure power_mw=242.03;
its record item replaced the top's power row with that figure alone. runs/signoff.csv as committed therefore
holds the top's figures of this whole run, and the power figure of that
run of the power item. A release run measures them all again and
compares them with these rows.

3 Figures
=========

The top's figures of the whole run, slow corner (SS), typical (TT) and
fast (FF):

=================================  =========================================
Figure                             vre_top, top run 14
=================================  =========================================
setup, func, SS / TT / FF          +23.5 / +140.0 / +187.5 ps *est.*
hold, func, SS / TT / FF           +15.8 / +9.9 / +1.1 ps *est.*
setup and hold, shift, worst       +4,251.2 / +1.1 ps
port outputs, func, setup SS       +134.9 ps
port registers from their mean     15.5 ps clk, 15.6 ps lite_clk (SS);
                                   limits 37.0 and 74.1 ps
clock slew at register pins, TT    52.7 ps (at most 60 ps)
coverage, lines and branches       100%, 99.88% (836 of 837)
mutants, all and control           26 of 30, 16 of 20
bench, twelve runs                 51 s, with the tile's run beside it
IR drop, VDD and VSS               1.13%, 1.38% *est.*
DRC                                0 violations on 314 of 1,568 windows
routing                            0 opens, shorts or violations
outline                            154,131 um2
throughput, samples per tile       0.5178 (15,243 cycles)
and cycle
=================================  =========================================

The hold figure at FF is a scan path (scan_in[26] to a flop's SI pin in
the stream output), and the setup figure at SS a path inside the ray
scheduler. The tile's figures equal those of the clean run at eec4679
and of release 1.0 (setup +18.7 ps, hold +6.1 ps, 11.4 mW, IR
0.16%/0.19%, mutants 27 of 30), but the bench time, 50.4 s beside the
top's run.

4 Project checks
================

Every project check passed on the clean run's build, 53 results in all,
run by ``make checks`` beside the top's whole run, and the floorplan
checks of both levels passed.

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
    CHECK vre_top.xreset 0 0 PASS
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

5 Views
=======

``make handoff`` wrote the views of both levels from the clean run's
databases and read each back, 22 checks, 11 a level, all passed. The
views are listed below with their size in bytes and the first 16 digits
of their SHA-256 sum. Every view but the two GDS files equals the view of
the same name from the clean run at eec4679 byte for byte.

::

    vre_tile/notes.txt                       1050  5fe491d7aff51252
    vre_tile/vre_tile.gds                50437440  5af15f28295c371b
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
    vre_top/vre_top.gds                 262583646  5d6b3e40a59851ba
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

6 What did not run, and what stays open
=======================================

The top is not signed off by this run: levels failed, and the power item
did not count the tiles' power, because the tile's whole run was made
after the top's had started. The next whole run of the top must start
after the tile's has ended on the same build, as ``make signoff`` and
``make release`` do. The failed levels item stands in signoff/pending as the row
vre_top:levels, to be removed before that run. No release run was made of this commit. Power at
the slow and fast corners and capture mode were not run, as in release
1.0. The testbench gaps listed in the record of the clean run at eec4679
stay open.
