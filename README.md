# Deseronto-VRE

Deseronto-VRE is the volume rendering engine of a 4D ultrasound SoC, on the
ASAP7 PDK at 1.35 GHz (740.7 ps). Nine identical ray-casting tiles, in three
columns of three (TILE_ROWS = 3), sample, classify and composite packets of
eight rays. A strip on the south edge holds the brick cache of eight
256x128 SRAMs, the two region-table SRAMs, the ray scheduler, the AXI4 read
master, the AXI4-Stream pixel output and the AXI4-Lite registers. The tile
(vre_tile) is hardened once and placed nine times in the top (vre_top).

<img src="runs/vre_top.png" width="240" alt="Layout of vre_top: the nine tiles in three columns over the strip of ten SRAMs and the port units on the south edge">

*Top run 13 as the release run rebuilt it: tiles, SRAMs, placement
regions and logic density, drawn from the DEF with no wiring
(`make picture-top`).*

## Targets

The table compares every target of the requirements and every exit
criterion with its measured figure, each with the run and commit
that gave it. "Release run" is the release run of release 1.0 at commit
1e73cda (below). Figures marked *est.* rest on the SRAM's typical-only
timing view or its stated power, and are estimates.

| Section | Target | Limit | Tile | Top | Run and commit | Verdict |
|---|---|---|---|---|---|---|
| Throughput | Sustained workload, samples per tile per cycle | at least 0.5 | | 0.5178 (15,243 cycles) | release run, commit 1e73cda | pass |
| Throughput | One sample per cycle while the brick is resident | every resident slot issues | 81,100 of 81,100 slots issued (100%), all nine tiles | | release run, commit 1e73cda, project issue-slot check | pass |
| Throughput | Tiles per column | 2 to 4 | | 3 | RTL of commit 1e73cda (TILE_ROWS) | pass |
| Clocks | Setup at 740.7 ps, slow corner, 5% OCV | 0 ps | +18.7 ps | +15.1 ps *est.* | release run, commit 1e73cda | pass |
| Clocks | Hold, fast corner (slow corner) | 0 ps | +6.1 ps | +10.3 ps (+25.8 ps) *est.* | release run, commit 1e73cda | pass |
| Clocks | lite_clk divided from clk, synchronous, no asynchronous clock | timed, not synchronized | | 0 unlisted crossings, 2 reset synchronizers | release run, commit 1e73cda | pass |
| Clocks | Scan shift at 100 MHz, setup and hold | 0 ps | | +4,301.9 ps, +10.3 ps | release run, commit 1e73cda | pass |
| Clocks | Full scan and clock gating, chains shifted | every chain | 8 of 8 | 32 of 32, 119,128 flops | release run, commit 1e73cda, project scan check | pass |
| Targets | Setup and hold uncertainty | 22 ps, 10 ps | applied | applied | release run, commit 1e73cda, constraints and sign-off sdc item | pass |
| Targets | Port budgets: read master 40%, stream 45%, AXI4-Lite 50% | 0 ps | | input +15.1 ps, output +143.1 ps | release run, commit 1e73cda | pass |
| Targets | Insertion delay, clk pin to every flop and SRAM, slow corner | 650 ps | 232.5 ps | 587.5 ps | release run, commit 1e73cda, project clock check | pass |
| Targets | Flop skew across the array, slow corner | 120 ps | 32.3 ps | 95.5 ps | release run, commit 1e73cda, project clock check | pass |
| Targets | Port registers from their mean arrival (sign-off limit 37.0 ps) | 30 ps | 13.3 ps | 27.6 ps | release run, commit 1e73cda | pass |
| Targets | Hold buffers, share of cell area | under 7% | 1.91% | 5.82% | release run, commit 1e73cda, project cell check | pass |
| Targets | SLVT cells, share | at most 32% | 11.24% | 7.36% | release run, commit 1e73cda, project cell check | pass |
| Targets | Tile utilization at start | 68% | 68.0% | | release run, commit 1e73cda (tile run 3 rebuilt), floorplan check | pass |
| Targets | Plain channels between tiles | at most 10 um | | 9.936 um in x, 9.99 um in y | release run, commit 1e73cda (top run 13 rebuilt), floorplan log and check | pass |
| Targets | Static IR drop per rail, VDD and VSS | tile 0.6%, top 2.4%, 3% in all | 0.16%, 0.19% *est.* | 1.02%, 1.70% *est.* | release run, commit 1e73cda | pass |
| Floorplan | Rectangle with the tiles in a regular grid | | | 317.142 x 486.000 um, 3 x 3 at 102.384 x 102.330 um | release run, commit 1e73cda (top run 13 rebuilt), floorplan log and check | pass |
| Floorplan | Outline at RTL freeze | tile 8,540 um2, top 155,000 um2 | 8,536.6 um2 | 154,131 um2 | release run, commit 1e73cda, goals items | pass |
| Floorplan | Strip on the south edge, every port and the clock on that edge | | | 169.01 um strip, 552 of 552 ports on the south edge | release run, commit 1e73cda (top run 13 rebuilt), floorplan log and DEF | pass |
| Floorplan | Tile aspect | within 1:1.2 | 1:1.001 | | release run, commit 1e73cda (tile run 3 rebuilt), floorplan check | pass |
| Floorplan | Bus and return pins in line across each channel, nothing of the top over a tile | | pin sides and offsets checked | routing blockages over all 9 tiles | release run, commit 1e73cda (tile run 3 and top run 13 rebuilt), floorplan checks and DEF | pass |
| Floorplan | Routing layers: tile M1 to M6, top M1 to M7, M8 and M9 for power | | M6 at most | 0 nets above M7 | release run, commit 1e73cda, routing items and floorplan checks | pass |
| Exit 1 | SIGNOFF PASS at each level | PASS | SIGNOFF PASS (28 items) | SIGNOFF PASS (30 items, levels and goals met) | release run, commit 1e73cda, with the release bars | pass |
| Exit 1 | Flat setup and hold across the hierarchy, func, slow and fast corner | 0 ps | | setup +14.7 and +192.5 ps, hold +19.5 and +5.4 ps *est.* | release run, commit 1e73cda, project flat check | pass |
| Exit 1 | Flat setup and hold, shift, slow and fast corner | 0 ps | | setup +4,251.5 and +4,435.1 ps, hold +19.5 and +6.2 ps; across a tile edge hold +28.7 ps at fast *est.* | release run, commit 1e73cda, project flat check | pass |
| Exit 1 | Coverage, lines and branches (sign-off bar) | 90% | 100%, 100% | 100%, 99.9% | release run, commit 1e73cda | pass |
| Exit 1 | Mutants caught (sign-off bar 85%) | 26 of 30 | 27 of 30 (18 of 20 control) | 26 of 30 (16 of 20 control), under every simulator seed 1 to 8 | release run, commit 1e73cda; seeds 1 to 8 on the same testbench (specification, section 12.6) | pass |
| Exit 1 | Testbench runtime, all twelve runs | 40 s | 35.7 s | 32.1 s | release run, commit 1e73cda | pass |
| Exit 2 | Insertion delay and skew within their limits at every flop | 650 ps, 120 ps | 232.5, 171.6, 136.7 ps; 32.3, 26.0, 24.2 ps | 587.5, 430.1, 340.7 ps; 95.5, 59.1, 46.6 ps (slow, typical, fast) | release run, commit 1e73cda, project clock check | pass |
| Exit 3 | Sustained run meets the throughput target | at least 0.5 | | 0.5178 | release run, commit 1e73cda | pass |
| Exit 4 | Hand-off views from one clean sign-off run | one run | 12 views written and read back (11 checks) | 12 views written and read back (11 checks) | release run, commit 1e73cda, make handoff inside make release | pass |

Cell counts at synthesis are 27,568 a tile and 117,573 at the top (as the
sign-off command counts them), 365,704 with nine tiles, against the planned
320,000; TILE_ROWS stays 3.

## Release 1.0

Release 1.0 is commit 1e73cda. It is signed off at both levels: a fresh
clone of that commit, with build/ a link to an empty folder, ran
`make release` on 2026-12-26, which ran `make signoff` with the sign-off
command's release bars (`signoff run ... --release` at each level), then
`make handoff`, then listed the views written. It rebuilt tile run 3 and
top run 13 byte for byte, and the sign-off command read

    SIGNOFF PASS vre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the record item finding every main figure equal to runs/signoff.csv.
Every project check passed (53 results) and both floorplan checks passed;
`make handoff` wrote 12 views a level and its 22 read-back checks passed.
The sign-off lines of every item at each level, the project checks, the
views with their sizes and sums, and the step times are in the record of
the release 1.0 run in runs/. Commits after 1e73cda record the release's
figures and change no file that the build reads.

Closed: the specification and review table, the reference model, the full
RTL at its planned size, the testbench (twelve runs) with a directed frame
for top mutant 4, the issue-slot check of one sample per cycle while the
brick is resident, the tile and the top to GDS through scan and the ECO
stage, designed clock trees, flat timing at both corners in both modes,
the clock check at three corners, the layout pictures, the hand-off views
and integration notes, and release 1.0 from one clean run.

Open: signoff/pending has no row, so no sign-off item is open at either
level. The known limits of the release are listed in the integration
notes (section 9); the main ones are these.

- Paths through the SRAMs, power and IR drop rest on the SRAM's typical
  timing view and stated power, and are estimates. The SRAM has no layout
  in the kit, so its cell is empty in the GDS.
- The kit has no LVS deck for ASAP7 (metal and vias are traced to the
  cells' pins), and the DRC deck runs on the windows that the sign-off
  command draws, not on the whole die.
- The top's global route ends with 338 tracks of overflow after repair,
  all around the pin channel between SRAMs 2 and 3 over the south-west
  placement region; the detailed router closes it with no violation.
  Five trials did not remove it without a cost (the overflow record in
  runs/).
- Mutants 15 and 24 of the top move only the time of an event that the
  specification does not bound, and 1 and 10 change no output; section
  12.6 of the specification gives each reason.
- The top's whole sign-off run needs about 35 GB and 2.3 hours, and must
  run alone: with other jobs beside it the machine's out-of-memory killer
  stopped one.
- Design review findings C3 to C6 (minor: a termination frame with a high
  threshold, and three throughput refinements that the workload run
  measures only as throughput) stay open, the assertion of finding R10
  that no free tile waits for a descriptor is not written, and C2 has no
  directed run at every cycle offset; the review table in doc/ gives each.

The specification, interface, integration notes and review table are in
doc/, the reference model in model/, the RTL in rtl/, the testbench in tb/,
constraints in constraints/, layout scripts in flow/, and the runs that
decided something in runs/. The tools of the build, their versions and the
step that each one runs are given in tools/.

## Building and testing

Test command: `make check`, which CI runs through `.ci/run`. It checks the
model, runs the sign-off command's function items at both levels, takes
the tile to GDS and its views, the top to GDS and through its ECO stage,
and runs the floorplan, early sign-off and equivalence checks. `make
signoff` builds both levels, runs the sign-off command whole on each, and
then every project check (`make checks`), with each step's wall time and
peak memory in build/signoff/times.txt. The top's whole run needs up to
35 GB of memory and must run alone. `make handoff` then writes the
hand-off views of both levels from the same databases and reads each back
(integration notes, section 10). `make release` runs `make signoff` under the sign-off
command's release bars, then `make handoff`, and lists the views written
with their sizes and SHA-256 sums in build/release/views.txt; it takes
about 2 hours 45 minutes on eight threads. A release run compares its
figures with runs/signoff.csv and does not write it: after a change that
moves them, `make signoff SIGNOFF_FLAGS=--record` records them anew.

The build needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with
NumPy, GNU time, and the four tools named in tools/. Make build/ a link to a scratch folder
first. Each stage keeps a digest of its inputs and reruns
only when their content changes.
