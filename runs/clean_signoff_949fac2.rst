Clean sign-off run at commit 949fac2
====================================

Commit 949fac2 gives the ray scheduler's descriptor queue one entry for
every tile (nine at TILE_ROWS = 3), raises the synthesis memory limit for
it, and runs the descriptor-wait check at two, three and four tile rows
(record of the descriptor-wait check). The tile's RTL, the constraints and
the flow are those of release 1.1.

The commit was cloned afresh, build/ was made a link to an empty folder,
and ``make signoff SIGNOFF_FLAGS=--record`` ran from 23:07 on 2026-12-27 to
02:40 UTC at its default of eight threads. Beside the tile's sign-off and
the first minutes of the top's ran one function run of the top's sign-off
items and simulator runs, held to a memory cgroup; the function run was
stopped when the top's sign-off started. Beside the top's DRC windows ran
one Verilator build of the issue-slot testbench, in the same cgroup. The
target exited 2, because the top's sign-off failed on one item.

1 Layouts
=========

.. image:: vre_top.png

The rebuilt tile is tile run 3: its synthesized netlist and final DEF have
the same SHA-256 sums as those of the working build on the release's
tile. The top is top run 15, laid out from the new RTL through the
unchanged flow and its ECO stage (29 threshold swaps). A layout of the same
commit in the working build gave the same ECO DEF, byte for byte.

======================================  ===========  ===========
Step                                    Wall time    Peak memory
======================================  ===========  ===========
tile, RTL to GDS and views              80 s         1.1 GB
top, RTL to GDS and the ECO stage       345 s        3.8 GB
tile sign-off, whole, --record          1,353 s      10.1 GB
top sign-off, whole, --record           10,589 s     27.7 GB
project checks                          385 s        3.8 GB
======================================  ===========  ===========

2 Sign-off lines
================

The tile read SIGNOFF PASS, 27 items, with the record item not applicable
under --record. The top passed 28 items and failed goals.

::

    SIGNOFF PASS vre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  goals        1 of 2 items passed
            fail die_area_um2: 1.5687e+05 (at most 1.55e+05)
    SIGNOFF FAIL vre_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

The strip's height follows the top's cell area at 55% utilization
(physical notes of the top, section 2). The queue adds five entries of 576
bits, and the top's cells with scan flops grew from 21,336.2 to
22,836.9 um2, so the strip grew from 169.01 to 177.65 um and the die from
317.142 x 486.000 um (154,131 um2) to 317.142 x 494.640 um (156,871 um2),
past the outline goal of 155,000 um2 set at RTL freeze. The miss stands
in signoff/pending as vre_top:goals.

The main figures of the run are listed below beside those of the
release 1.1 run. runs/signoff.csv holds this run's figures.

=======================================  ==============  ==============
Figure                                   Release 1.1     This run
=======================================  ==============  ==============
workload figure (FRAME_CYCLES)           0.5178 (15,243) 0.5331 (14,805)
top cells at synthesis                   117,638         123,949
top setup, slow corner                   +23.5 ps        +5.5 ps
top hold, fast corner (slow corner)      +1.1 ps         +2.6 ps
                                         (+15.8 ps)      (+30.7 ps)
top shift setup, hold                    +4,251.2 ps,    +4,290.5 ps,
                                         +1.1 ps         +2.6 ps
top output setup, slow corner            +134.9 ps       +133.9 ps
top port registers from their mean       15.5, 15.6 ps   21.3, 6.9 ps
(clk, lite_clk, worst corner)
top clock slew                           52.7 ps         45.6 ps
top power, typical corner                242.0 mW        243.8 mW
top IR drop, VDD and VSS                 1.13%, 1.39%    1.10%, 2.16%
top mutants, all and control             26 of 30,       26 of 30,
                                         16 of 20        18 of 20
top coverage, lines and branches         100%, 99.88%    100%, 99.88%
testbench runs, tile and top             33.4 s, 35.1 s  36.9 s, 42.5 s
die, top                                 154,131 um2     156,871 um2
tile power                               11.4 mW         11.5 mW
=======================================  ==============  ==============

The slow-corner setup report of the top's timing lists the paths from
the reset ports to the valid outputs first, each with its own constraint.

::

    Startpoint: rst_n (input port)       Endpoint: m_axis_tvalid   0.2368   slack (MET)
    Startpoint: rst_n (input port)       Endpoint: m_axi_arvalid   0.2551   slack (MET)
    Startpoint: lite_rst_n (input port)  Endpoint: s_axil_rvalid   0.3320   slack (MET)
    Startpoint: lite_rst_n (input port)  Endpoint: s_axil_bvalid   0.3353   slack (MET)

The IR drop on VSS rose to 2.16% against the top's limit of 2.4%, at a
clock gate in the strip near (209.4, 37.3) um. The twelve testbench runs
took 42.5 s at the top, over the 40 s of the specification (section 12.4),
while the command ran its other items beside them; signoff/pending lists
it as bench_seconds.

3 Project checks
================

All 58 project results passed, among them the descriptor-wait check at
two, three and four rows (0 violating tile cycles each), the resident
share of 100% (81,082 of 81,082 slots) and the lines below.

::

    CHECK vre_top.clock_latency 601.8 650 PASS
    CHECK vre_top.clock_skew 99.9 120 PASS
    CHECK vre_top.flat_setup_wns_slow_func 5.9 0 PASS
    CHECK vre_top.flat_hold_wns_fast_func 5.4 0 PASS
    CHECK vre_top.hold_buffer_area 5.40 7.0 PASS
    CHECK vre_top.slvt_share 7.92 32.0 PASS
    CHECK vre_top.scan_shift 32 32 PASS
    CHECK vre_top.equivalence_final 0 0 PASS

The scan check shifted 256 bits through each of the 32 chains, 122,456
flops in all. ``make handoff`` and the floorplan checks were not run on
this build.

4 Next
======

A trial layout of the same commit with the strip at 58% utilization
(TOP_UTILIZATION in the top's flow settings), in a scratch clone on the
working build's tile, gives a die of 317.142 x 487.890 um (154,730 um2),
within the goal. Its figures against top run 15 are listed below. It has
not been signed off, and the setting is not committed.

=======================================  ==============  ==============
Figure (flow and ECO stage)              Top run 15      Trial at 58%
=======================================  ==============  ==============
die                                      156,871 um2     154,730 um2
global route, setup                      +19.4 ps        +0.4 ps
global-route overflow, final report      453             764
and after repair                         427             744
final setup, top session                 +5.3 ps         +9.7 ps
final hold, top session                  +5.4 ps         +10.5 ps
ECO swaps                                29              0
flat setup, slow corner                  +5.9 ps         +6.9 ps
flat hold, fast corner                   +5.4 ps         +3.7 ps
detailed-route violations                0               0
standard-cell area                       26,096 um2      26,190 um2
=======================================  ==============  ==============

The denser strip overflows more at global route, on edges that still
have free tracks, and the detailed router closes it. The next whole
sign-off run must judge the trial's setting.
