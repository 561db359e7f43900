Top run 12: reset registers, lookup copies and registered slot records
=======================================================================

Cause
-----

Top run 11 placed at -104.9 ps against the aim of about -37 ps. The survey
of its failing endpoints, grouped by the registers at each end, gave two
groups beyond the aim and a third near it.

==========================================================  =========  =========
Registers (start to end)                                    Worst      Endpoints
==========================================================  =========  =========
core reset synchronizer to the read master's pointers       -104.9 ps  27
brick cache: touch_way to t2_second (stage 1 bypass)        -91.6 ps   35
brick cache: touch_valid to the assembler's slot_wait       -30.7 ps   29
==========================================================  =========  =========

The reset path crossed the strip from the synchronizer to the read
master's region through a tree of twelve cells, three of them INVx1 or
BUFx3 cells with 114 to 141 ps each. The bypass path of the tag store
started at touch_way, whose bits also load the way state update of 32
ways, and spent 250 ps in three inverters before the victim search.

Fixes in the RTL
----------------

Each change below was judged at placement. They are all in the RTL of this
run.

- Core reset: one register for each unit after the synchronizer (frame
  control, scheduler, the seven brick path units, the streamers and
  collectors, and the stream output), so that each unit's tree starts
  beside it. Every unit enters and leaves reset in the same cycle, three
  clk cycles after the port. In test_mode the registers are bypassed like
  the synchronizer, so that the port's value is used at once, as the
  specification gives it.
- Tag store: copies of the decision register for stage 1 (near) and for
  stage 2 (ahead), so that neither waits on the loads of the way state
  update; the demand flag of the decision kept once a bank; set 1's tags
  compared with a copy of the lookup tag; both sets judged replaceable
  before the set is selected; and the searches over the unmarked and over
  all replaceable ways run side by side, with the choice between them last.
  Whether a second way exists is counted by a tree over the ways. The
  counting matches the former prefix form on two million random vectors.
- Assembler: the slot record and the fill notices are registered at its
  input. A record in the register counts as a held slot, so the assembler
  reports full one record early, and a fill that the lookup did not see
  reaches the slot once the slot holds the record.
- Streamers: the message registers load in every idle cycle, so that their
  1,000-bit enable no longer waits for the other columns' ready.
- Read master: a copy of the record write pointer serves the head bypass,
  apart from the loads of the record's write decoder.

Every testbench run passes. The workload run gives 0.5178 samples per tile
cycle in 15,243 cycles, against 0.5243 in 15,054 cycles at run 11, because
the slot record and the fill notices each reach the assembler a cycle
later.

Trial placements
----------------

Each trial adds its change to the one above, except where noted. WNS is
the survey's worst endpoint on the placed database.

==========================================================  ==========
Trial                                                       Placed WNS
==========================================================  ==========
run 11                                                      -104.9 ps
a: unit reset registers (bypass ahead of them), stage 1     -45.2 ps
copies
b: and set 1's tag copy                                     -132.7 ps
c: reset bypass after the unit registers                    -108.0 ps
d: and the assembler's record register                      -72.9 ps
e: d, and a region over the eastern SRAMs for the tag       -225.3 ps
store and prefetch unit (not taken)
f: d, and the demand flag once a bank, sets judged before   -87.7 ps
selection, record write pointer copy
g: and the side-by-side searches                            -162.0 ps
h: and the assembler's fill register                        -54.4 ps
i: and the streamers' idle load                             -60.0 ps
j: and the stage 2 copies (run 12)                          -67.3 ps
==========================================================  ==========

The worst endpoint moves with every change of the netlist, and between
trials by more than most single fixes gain. The tag store, about 7,000
registers, spreads over 80 x 125 um across two SRAM channels in every
trial, and the assembler's slot table over 200 um, so whichever loop
crosses them in the placement at hand sets the figure. The paths that each
trial named were fixed in turn, and none of them is in run 12's worst
groups. A region that held the tag store and prefetch unit together
(trial e) made the region 168 um wide and the stall loop longer, and was
not taken.

Run 12's worst groups are single endpoints: the read master's outstanding
count into frame control's run_idle (-67.3 ps), the assembler's release into
the tag store's way counts (-60.9 ps, 14 endpoints) and the read master's
address sums (-51.5 ps). The aim of about -37 ps is not met.

Hold margin
-----------

The first routing of run 12 met the flow's own hold with the margin of
6 ps, but flat hold across the hierarchy read -5.6 ps at the fast corner,
on the scheduler's next_row registers behind a full adder's SN output, and
the ECO stage's threshold swaps could not mend it without costing setup
(-5.9 ps left after its verify pass). The flow's hold margin is now 15 ps.
That took 15,739 hold buffers after the tree and 3,556 after global
routing, 6.18% of the cell area against the limit of 7%, and flat hold then
reads +4.2 ps after one swap.

Results
-------

==========================  ==========  ==========
Figure                      Run 11      Run 12
==========================  ==========  ==========
Cells at synthesis          112,125     117,227
Placed setup (WNS)          -104.9 ps   -67.3 ps
Placed setup (TNS)          -5.20 ns    -2.74 ns
After the tree              +7.4 ps     +24.3 ps
Global route                +1.4 ps     +24.1 ps
Overflow after repair       500         650
Router violations           0           0
Flow final setup            +6.1 ps     +14.0 ps
Flow final hold             +5.7 ps     +11.0 ps
Flat setup after ECO        +14.7 ps    +14.0 ps
Flat hold after ECO         +2.9 ps     +4.2 ps
Cells swapped by the ECO    6           1
Standard cells              141,287     158,835
Standard cell area          22,958 um2  24,696 um2
Insertion delay             594.7 ps    611.4 ps
Flop skew                   114.2 ps    130.5 ps
Hold buffer area            2.44%       6.18%
SLVT share                  9.98%       13.73%
==========================  ==========  ==========

The project's own checks passed on run 12 (equivalence of the synthesized
and the final netlist, scan shift of 32 chains, four-state reset), except
the flop skew. It reads 130.5 ps against the limit of 120 ps: the latest
sinks are the assembler's image registers behind their clock gates
(611.4 ps), whose branch runs through a leaf buffer with 38.8 fF of wire
(72 ps), and the earliest are the registers of tile row 1 (480.9 ps). The
tree builder reports its registers 158.5 ps apart with derates, against
142.1 ps for run 11's placement, and counts the clock gates' lead as
skew that passes its limit. The skew is open.

Sign-off
--------

The sign-off command ran whole on run 12 at commit 3e690bf with four jobs.
It passed 23 items and failed clocks before the machine's memory limit
stopped it, with the tile's sign-off run and other function runs started
beside it. The items that it had not reached ran in parts on commit
1693152 (function items) and a794ebf (layout items and levels), whose
testbench adds the leap timing check and whose layout is the same. The
levels item passed with the tile's whole run at commit 1693152 (SIGNOFF
PASS).

=====================================  ===============================  ============
Items                                  Result                           Run
=====================================  ===============================  ============
lock, size, structure, design,         PASS                             whole,
equiv, placement, grid, crossings,                                      stopped
coverage, electrical, parasitics,
slack, corners, rtl, power, bench,
macros, ir, gatesim, exceptions,
constrained, sdc, lvs
clocks                                 FAIL (15 of 16, port skew)       whole
rebuilt, frozen, antenna               N/A                              whole
design, bench, coverage, gatesim,      PASS                             function
goals                                                                   part
mutants                                OPEN (23 of 30, bar 26)          function
                                                                        part
drc, routing, electrical, levels       PASS (drc on 314 of 1,568        layout part
                                       windows)
=====================================  ===============================  ============

Excerpts of the command's output:

::

    PASS  slack        36 of 36 items passed, 2641 s
    PASS  ir           2 of 2 items passed, 3430 s
    FAIL  clocks       15 of 16 items passed, 4661 s
            fail port_skew/func/SS/clk: 0.040784 ns (at most 0.037035),
            u_brick_path.u_read_master.beat_word[172]$_DFFE_PP_/CLK at 0.5458,
            mean 0.5051; 14 of 638 port registers over
    OPEN  mutants      1 of 2 items passed, 3187 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
    PASS  drc          3 of 3 items passed, 4963 s

Setup reads +22.1 ps at the slow corner and hold +10.1 ps at the fast
corner (func mode; shift mode +4,229.7 ps and +10.1 ps). Static IR drop is
8.2 mV on VDD (1.17%) and 9.9 mV on VSS (1.41%), against 2.4%.

Port skew fails: the read master's read data registers (beat_word) load on
an enable, so synthesis gives them a clock gate, and their branch arrives
40.8 ps after the mean of the port registers, against 37.0 ps. Run 11's
placement passed this item. Loading these registers in every cycle, without
an enable, or keeping port registers off clock gates in synthesis, would
put them on the ungated tree; neither is tried here.

