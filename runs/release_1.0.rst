Release 1.0 run at commit 1e73cda
=================================

Release 1.0 is commit 1e73cda. The commit was cloned afresh, build/ was
made a link to an empty folder, and ``make release`` ran from 07:10 to
09:54 UTC on 2026-12-26 at its default of eight threads, with no other
large job on the machine. ``make release`` wrote the commit and an empty
``git status`` of the checkout, then ran ``make signoff`` with
``SIGNOFF_FLAGS=--release``, which synthesized and laid out both levels
from the RTL, ran the sign-off command whole with its release bars on the
tile and then on the top, and then every project check; then
``make handoff``; then the list of the views written. Every step passed
and ``make release`` exited 0.

An earlier start of the same target at commit 4854841 passed
``--release --record`` to the sign-off command, which refuses the pair
(a release run compares its figures with runs/signoff.csv and does not
write it), so neither sign-off run started. Commit 1e73cda changes only
that flag, and this record is of its run alone.

1 Layouts
=========

The rebuilt layouts are those of tile run 3 and top run 13, byte for byte:
the synthesized netlists, every DEF that the flow writes (floorplan,
placed, tree, routed, final and ECO), the final netlists, the ECO's
swap list and the tile's slow Liberty view equal the files of the clean
run at commit e004b76, which equal those runs. Every layout figure of the
two run records therefore holds for this release. The ECO stage chose no
swap. The pictures (``make picture-top``, ``make picture-tile``) are of
this layout: blocks, placement regions and logic density, with no wiring.

.. image:: vre_top.png

.. image:: vre_tile.png

The wall time of each step and the peak memory of its largest process are
listed below, from the run's times.txt.

======================================  ===========  ===========
Step                                    Wall time    Peak memory
======================================  ===========  ===========
tile, RTL to GDS and views              73 s         1.1 GB
top, RTL to GDS and the ECO stage       311 s        3.5 GB
tile sign-off, whole, --release         1,113 s      9.6 GB
top sign-off, whole, --release          7,991 s      35.1 GB
project checks                          239 s        3.5 GB
======================================  ===========  ===========

2 Sign-off lines
================

The sign-off command (signoff 1.6d) read SIGNOFF PASS at both levels with
its release bars, under which no item may be open. signoff/pending has no
row. The record item compared each level's main figures with
runs/signoff.csv (the clean run's figures) and found every one equal.
The tile's lines are given below without the notes and times.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  bench        15 of 15 items passed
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
report of this run.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        15 of 15 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS vre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The notes of the two runs say what each check left out. At the top: the
equivalence of the final netlist with the RTL holds with scan_en and
test_mode at 0, the 32 scan outputs are not compared, and 25 of 108,329
compare points rest on 20,000 random cycles rather than a proof; LVS
traces metal and vias to the cells' pins, extracts no device, and takes
the tiles to their pins and the SRAMs as their LEF pins; DRC ran on 314
of the die's 1,568 windows, and 327,251 markers in 15 rules that the
kit's stock blocks also break were not judged; paths through the SRAM and
its power are estimates from its typical-only view. At the tile: 176 of
28,469 compare points rest on random cycles; DRC ran on 36 of 100 windows,
with 28,872 markers in 11 such rules not judged.

3 Figures
=========

The sign-off figures below are those of the clean run at commit e004b76,
to the last digit.

=================================  ==================  ====================
Figure                             vre_tile            vre_top
=================================  ==================  ====================
setup, func, SS / TT / FF          +18.7 / +139.9 /    +15.1 / +130.5 /
                                   +185.0 ps           +191.2 ps
hold, func, SS / TT / FF           +23.2 / +14.1 /     +25.8 / +16.1 /
                                   +6.1 ps             +10.3 ps
setup and hold, shift, worst       +9,278.0 / +6.1 ps  +4,301.9 / +10.3 ps
port registers from their mean,    13.3 ps             27.6 ps
clk, SS (limit 37.0 ps)
clock slew at register pins, TT    35.8 ps             43.4 ps
coverage, lines and branches       100%, 100%          100%, 99.88%
mutants, all and control           27 of 30, 18 of 20  26 of 30, 16 of 20
bench, twelve runs                 35.7 s              32.1 s
power, workload, TT                11.4 mW             243.6 mW *est.*
IR drop, VDD and VSS               0.16%, 0.19%        1.02%, 1.70% *est.*
outline                            8,536.6 um2         154,131 um2
throughput, samples per tile       0.5178              0.5178
and cycle
=================================  ==================  ====================

Each setup figure is the worst of the internal and the output paths; the
tile's at the fast corner is an output path (+185.0 ps, against +188.3 ps
inside). The bench's time is the simulator's wall time for the twelve
runs, and varies from run to run (32.0 s at the tile and 35.1 s at the
top in the clean run).

4 Project checks
================

Every project check passed, 53 results in all, and the floorplan checks of
both levels passed.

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
    CHECK vre_top.clock_latency 587.5 650 PASS
    CHECK vre_top.clock_skew 95.5 120 PASS
    CHECK vre_top.clock_latency_typical 430.1 650 PASS
    CHECK vre_top.clock_skew_typical 59.1 120 PASS
    CHECK vre_top.clock_latency_fast 340.7 650 PASS
    CHECK vre_top.clock_skew_fast 46.6 120 PASS
    CHECK vre_top.flat_setup_wns_slow_func 14.7 0 PASS
    CHECK vre_top.flat_setup_tns_slow_func 0.0 0 PASS
    CHECK vre_top.flat_hold_wns_slow_func 19.5 0 PASS
    CHECK vre_top.flat_hold_tns_slow_func 0.0 0 PASS
    CHECK vre_top.flat_setup_wns_fast_func 192.5 0 PASS
    CHECK vre_top.flat_setup_tns_fast_func 0.0 0 PASS
    CHECK vre_top.flat_hold_wns_fast_func 5.4 0 PASS
    CHECK vre_top.flat_hold_tns_fast_func 0.0 0 PASS
    CHECK vre_top.flat_setup_wns_slow_shift 4251.5 0 PASS
    CHECK vre_top.flat_setup_tns_slow_shift 0.0 0 PASS
    CHECK vre_top.flat_hold_wns_slow_shift 19.5 0 PASS
    CHECK vre_top.flat_hold_tns_slow_shift 0.0 0 PASS
    CHECK vre_top.flat_setup_wns_fast_shift 4435.1 0 PASS
    CHECK vre_top.flat_setup_tns_fast_shift 0.0 0 PASS
    CHECK vre_top.flat_hold_wns_fast_shift 6.2 0 PASS
    CHECK vre_top.flat_hold_tns_fast_shift 0.0 0 PASS
    CHECK vre_top.hold_buffer_area 5.82 7.0 PASS
    CHECK vre_top.slvt_share 7.36 32.0 PASS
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

``make handoff`` wrote the views of both levels from the databases that
sign-off read and read each back, 22 checks, 11 a level, all passed.

::

    CHECK vre_tile.handoff_gds 0 0 PASS
    CHECK vre_tile.handoff_lef 0 0 PASS
    CHECK vre_tile.handoff_lib_slow 0 0 PASS
    CHECK vre_tile.handoff_lib_typical 0 0 PASS
    CHECK vre_tile.handoff_lib_fast 0 0 PASS
    CHECK vre_tile.handoff_netlist 0 0 PASS
    CHECK vre_tile.handoff_spef_slow 0 0 PASS
    CHECK vre_tile.handoff_spef_typical 0 0 PASS
    CHECK vre_tile.handoff_spef_fast 0 0 PASS
    CHECK vre_tile.handoff_sdc_func 0 0 PASS
    CHECK vre_tile.handoff_sdc_shift 0 0 PASS
    CHECK vre_top.handoff_gds 0 0 PASS
    CHECK vre_top.handoff_lef 0 0 PASS
    CHECK vre_top.handoff_lib_slow 0 0 PASS
    CHECK vre_top.handoff_lib_typical 0 0 PASS
    CHECK vre_top.handoff_lib_fast 0 0 PASS
    CHECK vre_top.handoff_netlist 0 0 PASS
    CHECK vre_top.handoff_spef_slow 0 0 PASS
    CHECK vre_top.handoff_spef_typical 0 0 PASS
    CHECK vre_top.handoff_spef_fast 0 0 PASS
    CHECK vre_top.handoff_sdc_func 0 0 PASS
    CHECK vre_top.handoff_sdc_shift 0 0 PASS

The views written are listed below with their size in bytes and the first
16 digits of their SHA-256 sum, from the list that ``make release`` wrote
(build/release/views.txt). The three SPEF files of a level are one
extraction under three corners' names, so their sums are equal. Every
view but the GDS equals, byte for byte, the view of the same name that
``make handoff`` wrote on the clean run's build at commit e004b76. The
two GDS files of each level differ only in their date stamps (1,392 bytes
of the tile's): KLayout's layout comparison, run on both pairs, found
their cells and shapes equal.

::

    vre_tile/notes.txt                   1,050  5fe491d7aff51252
    vre_tile/vre_tile.gds           50,437,440  9561b890eccb0fc4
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
    vre_top/vre_top.gds            261,597,228  25416876ac9721e9
    vre_top/vre_top.lef                 89,810  042678899450baba
    vre_top/vre_top.v               19,603,125  79ec3b78eff54338
    vre_top/vre_top_fast.lib         1,414,545  d3919fb1f5c406d8
    vre_top/vre_top_fast.spef      225,768,074  b4adb56e36df1c13
    vre_top/vre_top_func.sdc             7,608  43000341df125df1
    vre_top/vre_top_shift.sdc            4,274  6f1eda73f16f3aed
    vre_top/vre_top_slow.lib         1,399,684  30621e6adab48eb9
    vre_top/vre_top_slow.spef      225,768,074  b4adb56e36df1c13
    vre_top/vre_top_typical.lib      1,417,425  65f88081e5cb7727
    vre_top/vre_top_typical.spef   225,768,074  b4adb56e36df1c13

6 What did not run
==================

The faults item has no project fault listed and rebuilt names no
committed view, so both are not applicable, and the antenna item does not
apply to the kit. DRC ran on the windows that the sign-off command draws,
not on the whole die. Power at the slow and fast corners, and capture
mode, were not run. The sign-off command ran with its own seed 1; the
mutant draws under seeds 2 to 8 stand on the record of the specification,
section 12.6, and were not repeated here.
