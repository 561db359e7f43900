Top run 13: port registers off clock gates, placed timing, tile clock balance
============================================================================

Cause
-----

Top run 12 left three items open. Placement read -67.3 ps against the aim
of about -37 ps. The sign-off command's port skew read 40.8 ps against
37.0 ps, on the read master's read data registers, which loaded on an
enable and so sat behind a clock gate. The project's clock check read a
flop skew of 130.5 ps against 120 ps, between the assembler's gated image
registers (611.4 ps) and the registers of tile row 1 (480.9 ps).

The tile clock pins of run 12, timed on the routed top, explained the early
end of the skew.

=======  =========  =========  =========
Row      Column 0   Column 1   Column 2
=======  =========  =========  =========
0        318.2 ps   324.8 ps   316.6 ps
1        305.8 ps   294.3 ps   293.9 ps
2        309.8 ps   299.1 ps   300.2 ps
=======  =========  =========  =========

The tree builder had balanced them on placement estimates, at 311.8 to
338.1 ps with row 2 the latest. Its estimates priced the long trunks up
the vertical channels higher than their routes turned out, by 20 to 28 ps
for rows 1 and 2 and 8 ps for row 0.

Fixes
-----

RTL (commit 3f4400a), each judged at placement:

- The read data registers take the port's data in every cycle, with no
  enable, and the region loader keeps the upper half of a table beat for
  its second SRAM word.
- The read master's busy flag is registered, and frame control ends a
  frame after two idle cycles in a row, so that the lagging flag cannot
  end it early (outstanding count to run_idle, -67.3 ps at run 12).
- A way count release passes a register beside the counts, decoded, so a
  way stays held a cycle longer (release to way_count, -60.9 ps).
- The z stride is taken by octal digits from the multiples 0 to 7 of the
  plane's pair count, so its sum has two terms (multiple_z to sum_z,
  -51.5 ps).
- The stream output forms the frame's pixel count from octal digits of
  the height in four cycles (height to total_low, -56.3 ps in trial a).
- The stall's compare and the slot record read copies of the first victim
  and of the lookup's set, which nothing else loads, and the slot record
  judges both sets and selects last (t2_first to the region check,
  -63.0 ps in trial b; t2_py1 to record_missing, -110.5 ps in trial c).

Flow (commit 274a44a): after global routing, each tile clock pin that
arrives more than 10 ps before the latest gets a BUFx12f stage in front of
it, in up to three rounds timed on the global routes, and timing is
repaired again.

==========================================================  ==========
Trial placement                                             Placed WNS
==========================================================  ==========
run 12                                                      -67.3 ps
a: read data, busy, release and z stride changes            -56.3 ps
b: and the pixel count                                      -63.0 ps
c: and the stall's copy of the first victim                 -110.5 ps
d: and the slot record's set copy (run 13)                  -38.2 ps
==========================================================  ==========

The balance stage found the tile pins 306.9 to 353.5 ps apart on the
global routes and put in 11 stages (one in front of tiles (0,0), (0,1),
(0,2) and (2,2), two for (1,1) and (2,1), three for (1,2)). After its
third round the pins lay within 341.3 to 359.0 ps.

Results
-------

Every testbench run passes, at 0.5178 samples per tile cycle in 15,243
cycles, as at run 12. The layout picture of run 13 is runs/vre_top.png,
drawn from its ECO database.

==========================  ==========  ==========
Figure                      Run 12      Run 13
==========================  ==========  ==========
Cells at synthesis          117,227     117,592
Placed setup (WNS)          -67.3 ps    -38.2 ps
Placed setup (TNS)          -2.74 ns    -0.32 ns
After the tree              +24.3 ps    +0.3 ps
Global route                +24.1 ps    +17.2 ps
Overflow after repair       650         868
Router violations           0           0
Flow final setup            +14.0 ps    +20.0 ps
Flow final hold             +11.0 ps    +10.4 ps
Flat setup after ECO        +14.0 ps    +14.7 ps
Flat hold after ECO         +4.2 ps     +5.4 ps
Cells swapped by the ECO    1           0
Standard cells              158,835     157,911
Standard cell area          24,696 um2  24,557 um2
Insertion delay             611.4 ps    587.5 ps
Flop skew                   130.5 ps    95.5 ps
Hold buffer area            6.18%       5.82%
SLVT share                  13.73%      7.36%
==========================  ==========  ==========

The global route figure is taken after the balance stage's repair; the
stage's own report before the balance read +8.4 ps. The project's own
checks all passed on run 13: equivalence of the synthesized and the final
netlist, insertion delay, flop skew, flat setup and hold, hold buffer
area, SLVT share, scan shift of 32 chains and the four-state reset.

Placed slack reads -38.2 ps, 5.2% of the period, against the aim of about
5% (37 ps). The worst endpoint is a way count behind the release register
(-38.2 ps, 1 endpoint), then the slot record's pair compare
(-36.8 ps, 2 endpoints).

Sign-off
--------

The sign-off command ran whole on run 13 at commit a97a99e, with four jobs
and --record, beside a tile run that was stopped once memory ran short. A
first attempt at the same commit stopped when the build disk filled with
older sign-off runs, and was started again after they were removed. It
passed 28 items and failed levels: the tile's whole run on record (commit
1693152) had passed, but its bench runs through the top's RTL, which
commit 3f4400a changed.

=====================================  ===============================
Items                                  Result
=====================================  ===============================
lock, size, structure, design,         PASS
placement, crossings, grid, equiv,
coverage, power, electrical,
parasitics, slack, corners, bench,
macros, lvs, ir, rtl, gatesim,
exceptions, constrained, clocks, sdc,
routing, mutants, drc, goals
levels                                 FAIL (tile run predates the
                                       top's RTL)
frozen, rebuilt, antenna, faults,      N/A
record
=====================================  ===============================

Excerpts of the command's output:

::

    PASS  clocks       16 of 16 items passed, 4846 s
    PASS  mutants      2 of 2 items passed, 6883 s
    PASS  drc          3 of 3 items passed, 8032 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail vre_tile: build/signoff/vre_tile.full/report.json says PASS,
            but changed since: rtl/vre_brick_cache.sv, rtl/vre_frame_control.sv,
            rtl/vre_read_master.sv, rtl/vre_region_loader.sv,
            rtl/vre_stream_output.sv
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vre_top (not signed off): 28 passed; failed: levels

Mutants caught 26 of 30 (86.7%, bar 85%) and 16 of 20 in control logic;
coverage 100% of lines and 99.9% of branches; the twelve runs took 33.9 s
beside the tile run. The drc deck ran on 314 of the die's 1,568 windows
with no violation. Power reads 243.6 mW, 180.6 mW of it in the macros (tiles and
SRAMs).

Setup reads +15.1 ps at the slow corner and hold +10.3 ps at the fast
corner in func mode (shift mode +4,301.9 ps and +10.3 ps). Static IR drop
is 7.2 mV on VDD (1.02%) and 11.9 mV on VSS (1.70%), against 2.4%. The
clocks item passed 16 of 16; its port skew of 27.6 ps was read in the
part run on the same layout before.

The tile's whole run was then repeated at commit 2cb2d1d, alone, and read
SIGNOFF PASS (27 items, mutants and record among them). The top's levels
item, run alone on it, passed:

::

    SIGNOFF PASS vre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed, 17 s

