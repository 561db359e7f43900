Descriptor-wait check and the descriptor queue
==============================================

Design review finding R10 is covered by the workload run and by a check
that no free tile waits for a descriptor while the queue is being filled.
Commit ec10f07 adds that check to the issue-slot testbench top
(vre_tb_descriptor_check, specification, section 12.5) and to ``make
checks`` as descriptor_wait_workload. The RTL is that of release 1.1.

1 Result on the RTL
===================

``make check-issue-slots`` (all twelve runs in the simulator, 17 s) passes
every issue-slot result and fails the new one.

::

    CHECK vre_top.issue_slots_resident_share 100.00 100.00 PASS
    CHECK vre_top.descriptor_wait_workload 1837 0 FAIL

The workload run's log reads as below (the first violation and the
summary lines).

::

    [1687.940 ns] descriptor wait: tile (row 2, column 2) free for 3 cycles with the queue empty, cycle 1967 of the frame, 16 of 128 packets sent
    FIGURE samples_per_tile_cycle 0.5178
    descriptor wait: 13849 tile cycles free with the queue empty in 2 frames, 2901 in first fills, 6801 after the last packet, 4147 behind ray setup
    descriptor wait of frame 0: 2225 free tile cycles judged, longest wait 96 cycles, 1837 violating tile cycles in 50 waits (904 with the tile idle)
    descriptor wait verdict FAIL, 1837 violating tile cycles

The descriptor queue reserves an entry when its packet starts to issue,
and the dividers take about 52 cycles to complete it. With four entries
the walk stops while only one or two are complete, so when several tiles
come free within a few hundred cycles the later ones wait behind ray
setup, against section 4.3 of the specification. The miss stands in
signoff/pending as descriptor_wait, and ``make signoff`` and ``make
release`` fail on it from this commit on.

2 Trials
========

Three copies of vre_ray_scheduler.sv were run through the same check,
each changed in one place and kept outside the repository. The results
are listed below.

=====================================  ==========  =====  =======  ========
Change                                 Violating   Waits  Figure   Bench
                                       cycles
=====================================  ==========  =====  =======  ========
none (RTL of release 1.1)              1,837       50     0.5178   pass
QUEUE = 8                              0           0      0.5331   pass
packet_begin only when reserved is 0   16,594      103    0.4590   fail
issue stepped once every 12 cycles     93,310      119    0.3297   fail
=====================================  ==========  =====  =======  ========

The last two show that the check fails on a scheduler that does not
compute ahead or whose ray setup is slow. With QUEUE = 8 the longest wait
of a free tile in frame 0 is 9 cycles, with the head descriptor complete.

The copy with QUEUE = 8 was also taken through synthesis and the top's
layout to the ECO stage, on tile run 3's views, and through the sign-off
command's function items. Synthesis refuses its 4,608-bit queue memory
under the default limit of 4,096 bits, so the trial raised that limit in
the synthesis script to 8,192. Its figures against release 1.1 are listed
below.

=======================================  ==============  ==============
Figure                                   Release 1.1     QUEUE = 8
=======================================  ==============  ==============
cells at synthesis                       117,657         122,056
registers at synthesis                   34,848          37,482
flow slack after the ECO, slow setup     +14.7 ps        +14.7 ps
and hold
                                         +18.7 ps        +23.4 ps
flow slack after the ECO, fast setup     +184.1 ps       +188.4 ps
and hold
                                         +5.1 ps         +5.6 ps
detailed-route violations                0               0
mutants, all and control                 26 of 30,       26 of 30,
                                         16 of 20        18 of 20
coverage, lines and branches             100%, 99.88%    100%, 99.88%
workload figure                          0.5178          0.5331
=======================================  ==============  ==============

The trial was not signed off, and its RTL is not in the repository. Its
cell count is 3.7% above the recorded figure, past the 2% that a release
run allows, so the mended design needs a whole sign-off run with
``--record`` before a release.

3 Check at every tile count
===========================

The specification accepts TILE_ROWS from 2 to 4, and the promise of its
section 4.3 holds at each. Commits bd89cc4 to 662c054 let the testbench
run at each size, end the check's first fill at one descriptor for every
tile and four more whatever the queue's depth, and make ``make
check-issue-slots`` repeat the workload run at two and four rows. On the
RTL of release 1.1 the check fails at every size (logs of
``make check-issue-slots`` on that RTL, the other checks of each run
passing).

::

    CHECK vre_top.descriptor_wait_workload 1837 0 FAIL
    CHECK vre_top.issue_slots_workload_rows_2 0 0 PASS
    CHECK vre_top.descriptor_wait_rows_2 27 0 FAIL
    CHECK vre_top.issue_slots_workload_rows_4 0 0 PASS
    CHECK vre_top.descriptor_wait_rows_4 4542 0 FAIL

The sign-off command refuses a testbench that overrides the design's
parameters (its design item failed on the first form of this change), so
from commit 949fac2 the issue-slot top sets the size of the testbench's
vre_top instance by a defparam, and the testbench itself builds vre_top
at its default. Verilator takes no defparam that deep, so its build
script for the same top (commit 2685a2b) sizes a run-time copy of the
testbench instead; at four rows it read the simulator's figures.

A queue of eight, as in the trial above, still fails at four rows with 479
violating tile cycles in 26 waits (89 with the tile idle, longest wait 59
cycles), so a fixed depth chosen for nine tiles leaves the cause standing
at twelve.

4 Mend
======

A tile takes one descriptor and then none until pixels of that packet
come back, so tiles that come free together ask for at most one descriptor
a tile. Commit c350e28 gives the queue COLUMNS x TILE_ROWS entries, with
pointers that wrap at that depth, and commit 7fb5141 raises the synthesis
memory limit to 8,192 bits for it. The check's results, from
``make check-issue-slots`` at commit 949fac2, are listed below.

=========  =======================  =======================  ==============
TILE_ROWS  Queue of four            One entry a tile         Figure, after
           (violating cycles)       (violating cycles)       (FRAME_CYCLES)
=========  =======================  =======================  ==============
2          27 in 4 waits            0 (queue of 6)           0.5848 (20,244)
3          1,837 in 50 waits        0 (queue of 9)           0.5331 (14,805)
4          4,542 in 77 waits        0 (queue of 12)          0.4937 (11,990)
=========  =======================  =======================  ==============

The figure at two rows is unchanged and rises at three and four rows. At
three rows the resident share stays 100% (81,082 of 81,082 slots). The
top's synthesis grows from 117,657 to 123,968 cells. A top layout in the
working build, with the tile rebuilt unchanged, routed with no violation,
and its ECO stage (29 swaps) left flat setup at +5.9 ps (slow corner) and
hold at +5.4 ps (fast corner). The whole sign-off run of the mended design
has a record of its own.
