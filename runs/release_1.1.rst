Release 1.1 run at commit 8523ae8
=================================

Release 1.1 is commit 8523ae8. Its design is that of commit eec4679: the
top's RTL mends FRAME_CYCLES, which read as a live count while a frame
ran and was cleared by the next start, and the four AXI valid outputs,
which stayed high for two or three clock edges after their reset port
fell. The tile, the constraints and the flow are those of release 1.0.
The commits after eec4679 up to 8523ae8 change documents, run records,
runs/signoff.csv and signoff/pending only.

The commit was cloned afresh, build/ was made a link to an empty folder,
and ``make release`` ran from 16:51 to 19:39 UTC on 2026-12-27 at its
default of eight threads. Beside the top's sign-off ran only small jobs,
held to 10 GB of memory together: simulator runs of two threads and one
trial layout of the top on four threads, in other folders. It
wrote the commit and an empty ``git status`` of the checkout, then ran
``make signoff`` with ``SIGNOFF_FLAGS=--release``: both levels from the
RTL to GDS, the sign-off command whole with its release bars on the tile
and then on the top, the floorplan checks and every project check. Then
it ran ``make handoff`` and listed the views written. Every step passed
and ``make release`` exited 0.

1 Layouts
=========

The rebuilt layouts are tile run 3 and top run 14. The synthesized
netlists, every DEF that the flow writes (floorplan, placed, tree, routed,
final and ECO), the final netlists of both levels, the top's ECO netlist,
swap list and parasitics, and the tile's abstract and three timing views
have the same SHA-256 sums as the files of the clean sign-off run at
commit c23fc0c. Every layout figure of that run's record therefore holds
for this release. The pictures in runs/ (``make picture-top``, ``make
picture-tile``) are of this layout.

.. image:: vre_top.png

.. image:: vre_tile.png

The wall time of each step and the peak memory of its largest process are
listed below, from the run's times.txt.

======================================  ===========  ===========
Step                                    Wall time    Peak memory
======================================  ===========  ===========
tile, RTL to GDS and views              73 s         1.1 GB
top, RTL to GDS and the ECO stage       319 s        3.5 GB
tile sign-off, whole, --release         1,103 s      10.1 GB
top sign-off, whole, --release          8,257 s      35.3 GB
project checks                          225 s        3.5 GB
======================================  ===========  ===========

2 Sign-off lines
================

The sign-off command (signoff 1.6d) read SIGNOFF PASS at both levels with
its release bars, under which no item may be open. signoff/pending held
one row of the project's own (bench_seconds, for the testbench's wall
time), which names no item of the command. The record item compared each
level's main figures with runs/signoff.csv and found every one equal. The
tile's lines are given below without their times.

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  bench        15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS vre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's lines are given below in the same way. Levels read the tile's
report of this run, and the power item counted each tile with the 11.4 mW
of that run.

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS vre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The notes of the two runs say what each check left out. At the top, the
equivalence of the final netlist with the RTL holds with scan_en and
test_mode at 0, the 32 scan outputs are not compared, and 28 of 108,425
compare points rest on 20,000 random cycles rather than a proof. LVS
traces metal and vias to the cells' pins, extracts no device, and takes
the tiles to their pins and the SRAMs as their LEF pins. DRC ran on 314
of the die's 1,568 windows, and 326,398 markers in 15 rules that the
kit's stock blocks also break were not judged. Paths through the SRAM and
its power are estimates from its typical-only view. At the tile, 176 of
28,469 compare points rest on random cycles, and DRC ran on 36 of 100
windows, with 28,872 markers in 11 such rules not judged.

3 Figures
=========

The sign-off figures of the run are listed below. The top's equal those
of top run 14 in the clean sign-off run at commit c23fc0c, and the
tile's those of release 1.0, to the last digit, but for the bench's wall
time.

=================================  ==================  ====================
Figure                             vre_tile            vre_top
=================================  ==================  ====================
setup, func, SS / TT / FF          +18.7 / +139.9 /    +23.5 / +140.0 /
                                   +185.0 ps           +187.5 ps
hold, func, SS / TT / FF           +23.2 / +14.1 /     +15.8 / +9.9 /
                                   +6.1 ps             +1.1 ps
setup and hold, shift, worst       +9,278.0 / +6.1 ps  +4,251.2 / +1.1 ps
output setup, func, SS             +69.9 ps            +134.9 ps
port registers from their mean,    13.3 ps             15.5 ps (clk),
SS (limit 37.0 ps clk)                                 15.6 ps (lite_clk)
clock slew at register pins, TT    35.8 ps             52.7 ps
coverage, lines and branches       100%, 100%          100%, 99.88%
mutants, all and control           27 of 30, 18 of 20  26 of 30, 16 of 20
bench, twelve runs                 33.4 s              35.1 s
power, workload, TT                11.4 mW             242.0 mW *est.*
IR drop, VDD and VSS               0.16%, 0.19%        1.13%, 1.39% *est.*
outline                            8,536.6 um2         154,131 um2
throughput, samples per tile       0.5178              0.5178
and cycle
=================================  ==================  ====================

The top's worst setup and hold in func mode lie in the ray scheduler's
setup arithmetic (d_axis to product_low) and on a scan input into the stream output's skid register
(scan_in[26] to skid_beat[41], +1.1 ps at the fast corner). The bench's
time is the simulator's wall time for the twelve runs. It was 45.9 to
51 s at the top in the clean sign-off runs at commits eec4679 and
c23fc0c, made on a slower machine or beside other jobs.

4 Project checks
================

Every project check passed, 53 results in all, and the floorplan checks of
both levels passed. The results are listed below.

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

The descriptor-wait check of the specification, section 12.5, is not
among them: it was added after this commit, and on the same RTL it fails
(1,837 tile cycles in which a free tile waits behind ray setup, in frame 0
of the workload run). ``make release`` at a later commit runs it and
fails on it until the descriptor queue is mended.

5 Views
=======

``make handoff`` wrote the views of both levels from the databases that
sign-off read and read each back, 22 checks, 11 a level, all passed. The
views written are listed below with their size in bytes and the first 16
digits of their SHA-256 sum, from the list that ``make release`` wrote
(build/release/views.txt). The three SPEF files of a level are one
extraction under three corners' names, so their sums are equal. Every view
but the GDS equals, byte for byte, the view of the same name that ``make
handoff`` wrote on the build of the clean sign-off run at commit c23fc0c.
The two GDS files of each level differ only in their date stamps (1,392
bytes of the tile's), and KLayout's layout comparison found their cells
and shapes equal at both levels (231 and 295 cells).

::

    vre_tile/notes.txt                   1,050  5fe491d7aff51252
    vre_tile/vre_tile.gds           50,437,440  ced83a92bb1b5ce3
    vre_tile/vre_tile.lef              122,616  2ea983dfd778ec7a
    vre_tile/vre_tile.v              4,265,952  e3898c75ba1ec81e
    vre_tile/vre_tile_fast.lib       2,025,599  25dddfdc5ea43a70
    vre_tile/vre_tile_fast.spef     45,539,551  8f1ea7f479745c81
    vre_tile/vre_tile_func.sdc           2,712  ac82296431dcb2b0
    vre_tile/vre_tile_shift.sdc          2,316  6062eb8c93acc739
    vre_tile/vre_tile_slow.lib       1,954,766  203d5f2058bc5cda
    vre_tile/vre_tile_slow.spef     45,539,551  8f1ea7f479745c81
    vre_tile/vre_tile_typical.lib     2,021,531  5f65606059a10b04
    vre_tile/vre_tile_typical.spef    45,539,551  8f1ea7f479745c81
    vre_top/notes.txt                    6,698  8f83e45ab597c934
    vre_top/vre_top.gds            262,583,646  ec2ca725fe9de308
    vre_top/vre_top.lef                 89,810  042678899450baba
    vre_top/vre_top.v               19,636,136  40e9a39c8c32b9a6
    vre_top/vre_top_fast.lib         1,427,855  dca7d349852fd612
    vre_top/vre_top_fast.spef      227,403,071  79b51571bfdeed6a
    vre_top/vre_top_func.sdc             8,219  28cd5d6318e3c6e3
    vre_top/vre_top_shift.sdc            4,274  6f1eda73f16f3aed
    vre_top/vre_top_slow.lib         1,419,668  deb34ff853067511
    vre_top/vre_top_slow.spef      227,403,071  79b51571bfdeed6a
    vre_top/vre_top_typical.lib      1,437,618  eb1a6643814223d9
    vre_top/vre_top_typical.spef   227,403,071  79b51571bfdeed6a

6 What did not run
==================

The faults item has no project fault listed and rebuilt names no
committed view, so both are not applicable, and the antenna item does not
apply to the kit. DRC ran on the windows that the sign-off command draws,
not on the whole die. Power at the slow and fast corners, and capture
mode, were not run. The sign-off command ran with its own seed 1; the
mutant draws under seeds 2 to 8 were not repeated here.
