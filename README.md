# Deseronto-VRE

Deseronto-VRE is the volume rendering engine of a 4D ultrasound SoC, on the
ASAP7 PDK at 1.35 GHz (740.7 ps). Nine identical ray-casting tiles, in three
columns of three (TILE_ROWS = 3), sample, classify and composite packets of
eight rays. A strip on the south edge holds the brick cache of eight
256x128 SRAMs, the two region-table SRAMs, the ray scheduler, the AXI4 read
master, the AXI4-Stream pixel output and the AXI4-Lite registers. The tile
(vre_tile) is hardened once and placed nine times in the top (vre_top).

<img src="runs/vre_top.png" width="240" alt="Layout of vre_top: the nine tiles in three columns over the strip of ten SRAMs and the port units on the south edge">

*Top run 15 as the clean sign-off run at commit 949fac2 built it: tiles,
SRAMs, placement regions and logic density, drawn from the DEF with no
wiring (`make picture-top`).*

## Targets

The table compares every target of the requirements and every exit
criterion with its measured figure. "Clean run" is the clean sign-off run
at commit 949fac2 (below), which rebuilt tile run 3 and laid out top run
15, with the descriptor queue of one entry for every tile, from a fresh
clone with `make signoff SIGNOFF_FLAGS=--record`. The tile read SIGNOFF
PASS; the top failed one item, its outline goal. Figures marked *est.*
rest on the SRAM's typical-only timing view or its stated power, and are
estimates.

| Section | Target | Limit | Tile | Top | Run and commit | Verdict |
|---|---|---|---|---|---|---|
| Throughput | Sustained workload, samples per tile per cycle | at least 0.5 | | 0.5331 (14,805 cycles) | clean run, commit 949fac2 | pass |
| Throughput | One sample per cycle while the brick is resident | every resident slot issues | 81,082 of 81,082 slots issued (100%), all nine tiles | | clean run, commit 949fac2, project issue-slot check | pass |
| Throughput | Tiles per column | 2 to 4 | | 3; no free tile waits behind ray setup at 2, 3 and 4 | RTL of commit 949fac2 (TILE_ROWS), clean run, commit 949fac2, project descriptor-wait check | pass |
| Clocks | Setup at 740.7 ps, slow corner, 5% OCV | 0 ps | +18.7 ps | +5.5 ps *est.* | clean run, commit 949fac2 | pass |
| Clocks | Hold, fast corner (slow corner) | 0 ps | +6.1 ps (+23.2 ps) | +2.6 ps (+30.7 ps) *est.* | clean run, commit 949fac2 | pass |
| Clocks | lite_clk divided from clk, synchronous, no asynchronous clock | timed, not synchronized | | 0 unlisted crossings, 2 reset synchronizers (crossings item) | clean run, commit 949fac2 | pass |
| Clocks | Scan shift at 100 MHz, setup and hold | 0 ps | +9,278.0 ps, +6.1 ps | +4,290.5 ps, +2.6 ps | clean run, commit 949fac2 | pass |
| Clocks | Full scan and clock gating, chains shifted | every chain | 8 of 8 | 32 of 32, 122,456 flops | clean run, commit 949fac2, project scan check | pass |
| Targets | Setup and hold uncertainty | 22 ps, 10 ps | applied | applied | clean run, commit 949fac2, constraints and sign-off sdc item | pass |
| Targets | Port budgets: read master 40%, stream 45%, AXI4-Lite 50% | 0 ps | output +69.9 ps | output +133.9 ps, every path from an input within the worst setup of +5.5 ps | clean run, commit 949fac2 | pass |
| Targets | Reset port to valid port, slow corner | 0 ps | | +236.8 ps (rst_n to m_axis_tvalid) to +335.3 ps (lite_rst_n to s_axil_bvalid) | clean run, commit 949fac2, slow-corner setup report of the sign-off command's timing | pass |
| Targets | Insertion delay, clk pin to every flop and SRAM, slow corner | 650 ps | 232.5 ps | 601.8 ps | clean run, commit 949fac2, project clock check | pass |
| Targets | Flop skew across the array, slow corner | 120 ps | 32.3 ps | 99.9 ps | clean run, commit 949fac2, project clock check | pass |
| Targets | Port registers from their mean arrival (sign-off limit 37.0 ps) | 30 ps | 13.3 ps | 21.3 ps (clk), 6.9 ps (lite_clk) | clean run, commit 949fac2, clocks item | pass |
| Targets | Hold buffers, share of cell area | under 7% | 1.91% | 5.40% | clean run, commit 949fac2, project cell check | pass |
| Targets | SLVT cells, share | at most 32% | 11.24% | 7.92% | clean run, commit 949fac2, project cell check | pass |
| Targets | Tile utilization at start | 68% | 68.0% | | clean run, commit 949fac2 (tile run 3 rebuilt), floorplan log | pass |
| Targets | Plain channels between tiles | at most 10 um | | 9.936 um in x, 9.99 um in y | clean run, commit 949fac2 (top run 15), floorplan check and DEF | pass |
| Targets | Static IR drop per rail, VDD and VSS | tile 0.6%, top 2.4%, 3% in all | 0.16%, 0.19% *est.* | 1.10%, 2.16% *est.* | clean run, commit 949fac2 | pass |
| Targets | Power on the sustained workload, typical corner | | 11.5 mW | 243.8 mW *est.* | clean run, commit 949fac2 | measured |
| Floorplan | Rectangle with the tiles in a regular grid | | | 317.142 x 494.640 um, 3 x 3 at 102.384 x 102.330 um | clean run, commit 949fac2 (top run 15), floorplan check and DEF | pass |
| Floorplan | Outline at RTL freeze | tile 8,540 um2, top 155,000 um2 | 8,536.6 um2 | 156,871 um2 (317.142 x 494.640 um) | clean run, commit 949fac2, goals items | fail |
| Floorplan | Strip on the south edge, every port and the clock on that edge | | | 177.65 um strip, 552 of 552 ports on the south edge | clean run, commit 949fac2 (top run 15), floorplan check and DEF | pass |
| Floorplan | Tile aspect | within 1:1.2 | 1:1.001 | | clean run, commit 949fac2 (tile run 3 rebuilt), floorplan check | pass |
| Floorplan | Bus and return pins in line across each channel, nothing of the top over a tile | | pin sides and offsets checked | routing blockages over all 9 tiles | clean run, commit 949fac2 (tile run 3 and top run 15), floorplan checks and DEF | pass |
| Floorplan | Routing layers: tile M1 to M6, top M1 to M7, M8 and M9 for power | | M6 at most | 0 nets above M7 | clean run, commit 949fac2, routing items and floorplan checks | pass |
| Exit 1 | SIGNOFF PASS at each level | PASS | SIGNOFF PASS (27 items) | SIGNOFF FAIL: 28 items passed, goals failed (outline) | clean run, commit 949fac2, under --record | fail |
| Exit 1 | Flat setup and hold across the hierarchy, func, slow and fast corner | 0 ps | | setup +5.9 and +182.0 ps, hold +23.4 and +5.4 ps *est.* | clean run, commit 949fac2, project flat check | pass |
| Exit 1 | Flat setup and hold, shift, slow and fast corner | 0 ps | | setup +4,249.7 and +4,405.6 ps, hold +23.4 and +5.4 ps *est.* | clean run, commit 949fac2, project flat check | pass |
| Exit 1 | Coverage, lines and branches (sign-off bar) | 90% | 100%, 100% | 100%, 99.88% | clean run, commit 949fac2 | pass |
| Exit 1 | Mutants caught (sign-off bar 85%) | 26 of 30 | 27 of 30 (18 of 20 control) | 26 of 30 (18 of 20 control) | clean run, commit 949fac2 (sign-off seed 1) | pass |
| Exit 1 | Testbench runtime, all twelve runs | 40 s | 36.9 s | 42.5 s | clean run, commit 949fac2, with the command's other items beside it (33.4 s and 35.1 s in the release 1.1 run) | fail |
| Exit 2 | Insertion delay and skew within their limits at every flop | 650 ps, 120 ps | 232.5, 171.6, 136.7 ps; 32.3, 26.0, 24.2 ps | 601.8, 443.5, 353.6 ps; 99.9, 70.0, 57.8 ps (slow, typical, fast) | clean run, commit 949fac2, project clock check | pass |
| Exit 3 | Sustained run meets the throughput target | at least 0.5 | | 0.5331 | clean run, commit 949fac2 | pass |
| Exit 4 | Hand-off views from one clean sign-off run | one run | 12 views written and read back (11 checks) | 12 views written and read back (11 checks) | release run of release 1.1, commit 8523ae8; not run at commit 949fac2 | open |

Cell counts at synthesis in the clean run are 27,568 a tile and 123,949
at the top (as the sign-off command counts them), 372,061 with nine tiles,
against the planned 320,000; TILE_ROWS stays 3.

## Sign-off

The design at commit 949fac2 mends the ray scheduler: its descriptor queue
holds one entry for every tile, so a free tile no longer waits behind ray
setup (specification, sections 4.3 and 12.5). A fresh clone on an empty
build ran `make signoff SIGNOFF_FLAGS=--record` in 3 hours 33 minutes
(record of the clean sign-off run at 949fac2 in runs/), and the sign-off
command read

    SIGNOFF PASS vre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vre_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's one failure is its outline goal: the strip is sized for the
top's cells at 55% utilization, the larger queue raised their area by 7%,
and the die grew to 156,871 um2 against the 155,000 um2 set at RTL
freeze. Every project check (58 results) and both floorplan checks passed
on that build, and runs/signoff.csv holds the run's figures. The design at
this commit is therefore not signed off at the top, and no release has
been cut from it. The commits after 949fac2 change documents, run
records, runs/signoff.csv, signoff/pending and the by-hand Verilator build
of the issue-slot testbench.

Release 1.1 is commit 8523ae8, signed off on 2026-12-27 by its release
run (record in runs/): `make release` on a fresh clone read SIGNOFF PASS
at both levels under the release bars (tile 28 items, top 30), every
project check and both floorplan checks passed, and `make handoff` wrote
the views of both levels, whose 22 read-back checks passed. It mends two
faults of release 1.0 (FRAME_CYCLES read as a live count, and AXI valid
outputs high for two or three edges after their reset port fell), and
release 1.0 (commit 1e73cda) should not be integrated. Release 1.1
carries the descriptor-queue fault that commit 949fac2 mends: a free tile
can wait behind ray setup (1,837 tile cycles in frame 0 of the workload
run, no pixel wrong, 0.5178 samples per tile per cycle).

Closed: the specification and review table, the reference model, the full
RTL at its planned size, the testbench (twelve runs) with a directed frame
for top mutant 4 and checks of FRAME_CYCLES and of the valid outputs in
reset, the issue-slot check of one sample per cycle while the brick is
resident, the descriptor-wait check at TILE_ROWS 2, 3 and 4 with the
queue that passes it, the tile and the top to GDS through scan and the
ECO stage, designed clock trees, flat timing at both corners in both
modes, the clock check at three corners, the layout pictures, the
hand-off views and integration notes, release 1.1 from one clean run, and
CI's proof that the top's ECO netlist equals the RTL.

Open: signoff/pending holds two rows, vre_top:goals and bench_seconds,
below. The known limits are listed in the integration notes (section 9);
the main ones are these.

- The top's outline is 156,871 um2 in the clean run at 949fac2, against
  the goal of 155,000 um2 set at RTL freeze, so the top is not signed off
  at this commit. The strip is sized for the top's cells at 55%
  utilization, and the descriptor queue of one entry for every tile
  raised their area from 21,336 to 22,837 um2. A trial layout with the
  strip at 58% gives 317.142 x 487.890 um (154,730 um2), with flat setup
  +6.9 ps, hold +3.7 ps and no route violation; it is not committed or
  signed off (record of the clean sign-off run at 949fac2).
- The twelve testbench runs took 42.5 s at the top in the clean run at
  949fac2, over the specification's 40 s, while the sign-off command ran
  its other items beside them (33.4 s and 35.1 s in the release 1.1 run,
  45 to 51 s on the machine of the clean runs at eec4679 and c23fc0c).
- The static IR drop on VSS rose to 2.16% in top run 15 (1.39% in top run
  14), within the top's 2.4%.
- Paths through the SRAMs, power and IR drop rest on the SRAM's typical
  timing view and stated power, and are estimates. The SRAM has no layout
  in the kit, so its cell is empty in the GDS.
- The kit has no LVS deck for ASAP7 (metal and vias are traced to the
  cells' pins), and the DRC deck runs on the windows that the sign-off
  command draws, not on the whole die.
- The top's global route ends with 427 tracks of overflow after repair in
  top run 15 (510 in top run 14, 338 in top run 13), all around the pin
  channel between SRAMs 2 and 3 over the south-west placement region; the
  detailed router closes it with no violation. Five trials on top run 13
  did not remove it without a cost (the overflow record in runs/).
- Of the top's mutants in the clean run at 949fac2, as in the release
  run, 15 and 24 survive because
  they move only the time of an event that the specification does not
  bound, and 1 and 10 because they change no output; section 12.6 of the
  specification gives each reason.
- A frame's end test does not see a brick request still on a return
  chain; the margin that keeps it safe in every run is not enforced by
  the RTL (integration notes, section 9). This was found by reading the
  RTL.
- The top's whole sign-off run needs up to about 44 GB of memory in all
  (clean sign-off run at c23fc0c) and must run alone beside at most small
  jobs; the sign-off process itself held 35.3 GB in the release run and
  27.7 GB in the clean run at 949fac2. It took 2 hours 18 minutes in the
  release run and 2 hours 56 minutes in the clean run at 949fac2, and it
  must start after the tile's whole run on the same build has ended.
- Design review findings C3 to C6 (minor: a termination frame with a high
  threshold, and three throughput refinements that the workload run
  measures only as throughput) stay open, and C2 has no directed run at
  every cycle offset; the review table in doc/ gives each.

The specification, interface, integration notes and review table are in
doc/, the reference model in model/, the RTL in rtl/, the testbench in tb/,
constraints in constraints/, layout scripts in flow/, and the runs that
decided something in runs/. The tools of the build, their versions and the
step that each one runs are given in tools/.

## Building and testing

Test command: `make check`, which CI runs through `.ci/run`. It checks the
model, runs the sign-off command's function items at both levels, takes
the tile to GDS and its views, the top to GDS and through its ECO stage,
and runs the floorplan and early sign-off checks. It proves each level's
synthesized netlist and the last netlist of its flow (the tile's final
netlist, the top's after the ECO stage) equal to the RTL. `make
signoff` builds both levels, runs the sign-off command whole on each, and
then every project check (`make checks`), with each step's wall time and
peak memory in build/signoff/times.txt. The top's whole run needs up to
about 44 GB of memory and must run alone, and it reads the tile's whole
run of the same build, so the tile's must end first, as in `make
signoff`. `make handoff` then writes the
hand-off views of both levels from the same databases and reads each back
(integration notes, section 10). `make release` runs `make signoff` under the sign-off
command's release bars, then `make handoff`, and lists the views written
with their sizes and SHA-256 sums in build/release/views.txt; it took
2 hours 48 minutes on eight threads for release 1.1. A release run compares its
figures with runs/signoff.csv and does not write it: after a change that
moves them, `make signoff SIGNOFF_FLAGS=--record` records them anew.

The build needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with
NumPy, GNU time, and the four tools named in tools/. Make build/ a link to a scratch folder
first. Each stage keeps a digest of its inputs and reruns
only when their content changes.
