# Deseronto-VRE

Deseronto-VRE is the volume rendering engine of a 4D ultrasound SoC, on the
ASAP7 PDK at 1.35 GHz (740.7 ps). Nine identical ray-casting tiles, in three
columns of three (TILE_ROWS = 3), sample, classify and composite packets of
eight rays. A strip on the south edge holds the brick cache of eight
256x128 SRAMs, the two region-table SRAMs, the ray scheduler, the AXI4 read
master, the AXI4-Stream pixel output and the AXI4-Lite registers. The tile
(vre_tile) is hardened once and placed nine times in the top (vre_top).

![top layout](runs/vre_top.png)


The specification, interface, integration notes and review table are in
doc/, the reference model in model/, the RTL in rtl/, the testbench in tb/,
constraints in constraints/, layout scripts in flow/, and the runs that
decided something in runs/. The tools of the build, their versions and the
step each one runs are in tools/README.rst.

## Status

The design is signed off at commit e004b76 in one clean run: a fresh
clone with an empty build folder ran `make signoff`, which rebuilt both
levels byte for byte as tile run 3 and top run 13, and the sign-off
command read SIGNOFF PASS at vre_tile and SIGNOFF PASS (29 items) at vre_top, with every
project check passing (the clean sign-off run's record in runs/). The top's first whole run
in that `make signoff` was stopped by the machine's out-of-memory killer
while other jobs ran beside it; the top's sign-off command was then run
again alone on the same checkout and build, and its verdict is the one
given. The figures of that run are recorded in runs/signoff.csv. RTL
freeze was declared at commit 26cee1d; commits aa71e0e, 54da3c1 and
3f4400a then changed the top's RTL for placed timing and port skew only.

The table compares every target with its measured figure, each with the
run and commit that gave it. Figures marked *est.* rest on the SRAM's
typical-only timing view or its stated power, and are estimates.

| Section | Target | Limit | Tile | Top | Run and commit | Verdict |
|---|---|---|---|---|---|---|
| Throughput | Sustained workload, samples per tile per cycle | at least 0.5 | | 0.5178 (15,243 cycles) | clean run at commit e004b76 | pass |
| Throughput | One sample per cycle while the brick is resident | every resident slot issues | 81,100 of 81,100 slots issued (100%), all nine tiles | | project issue-slot check on the RTL of commit e004b76, check of commit fd24db0 | pass |
| Throughput | Tiles per column | 2 to 4 | | 3 | RTL (TILE_ROWS) | pass |
| Clocks | Setup at 740.7 ps, slow corner, 5% OCV | 0 ps | +18.7 ps | +15.1 ps *est.* | clean run at commit e004b76 | pass |
| Clocks | Hold, fast corner (slow corner) | 0 ps | +6.1 ps | +10.3 ps (+25.8 ps) *est.* | as above | pass |
| Clocks | lite_clk divided from clk, synchronous, no asynchronous clock | timed, not synchronized | | 0 unlisted crossings, 2 reset synchronizers | clean run at commit e004b76 | pass |
| Clocks | Scan shift at 100 MHz, setup and hold | 0 ps | | +4,301.9 ps, +10.3 ps | clean run at commit e004b76 | pass |
| Clocks | Full scan and clock gating, chains shifted | every chain | 8 of 8 | 32 of 32, 119,128 flops | tile run 3 and top run 13, project scan check | pass |
| Targets | Setup and hold uncertainty | 22 ps, 10 ps | applied | applied | constraints, sign-off sdc item | pass |
| Targets | Port budgets: read master 40%, stream 45%, AXI4-Lite 50% | 0 ps | | input +15.1 ps, output +143.1 ps | clean run at commit e004b76 | pass |
| Targets | Insertion delay, clk pin to every flop and SRAM, slow corner | 650 ps | 232.5 ps | 587.5 ps | tile run 3 and top run 13, project clock check | pass |
| Targets | Flop skew across the array, slow corner | 120 ps | 32.3 ps | 95.5 ps | tile run 3 and top run 13, project clock check | pass |
| Targets | Port registers from their mean arrival (sign-off limit 37.0 ps) | 30 ps | 13.3 ps | 27.6 ps | clean run at commit e004b76 | pass |
| Targets | Hold buffers, share of cell area | under 7% | 1.91% | 5.82% | tile run 3 and top run 13, project cell check | pass |
| Targets | SLVT cells, share | at most 32% | 11.24% | 7.36% | tile run 3 and top run 13, project cell check | pass |
| Targets | Tile utilization at start | 68% | 68.0% | | tile run 3 | pass |
| Targets | Plain channels between tiles | at most 10 um | | 9.936 um in x, 9.99 um in y | top run 13, floorplan log | pass |
| Targets | Static IR drop per rail, VDD and VSS | tile 0.6%, top 2.4%, 3% in all | 0.16%, 0.19% *est.* | 1.02%, 1.70% *est.* | clean run at commit e004b76 | pass |
| Floorplan | Rectangle with the tiles in a regular grid | | | 317.142 x 486.000 um, 3 x 3 at 102.384 x 102.330 um | top run 13, floorplan log and check | pass |
| Floorplan | Outline at RTL freeze | tile 8,540 um2, top 155,000 um2 | 8,536.6 um2 | 154,131 um2 | tile run 3 and top run 13 | pass |
| Floorplan | Strip on the south edge, every port and the clock on that edge | | | 169.01 um strip, 552 of 552 ports on the south edge | top run 13, floorplan log and DEF | pass |
| Floorplan | Tile aspect | within 1:1.2 | 1:1.001 | | tile run 3 | pass |
| Floorplan | Bus and return pins in line across each channel, nothing of the top over a tile | | pin sides and offsets checked | routing blockages over all 9 tiles | tile run 3 (floorplan check) and top run 13 | pass |
| Floorplan | Routing layers: tile M1 to M6, top M1 to M7, M8 and M9 for power | | M6 at most | 0 nets above M7 | tile run 3 and the clean run at commit e004b76 | pass |
| Exit 1 | SIGNOFF PASS at each level | PASS | SIGNOFF PASS (27 items) | SIGNOFF PASS (29 items, levels and goals met) | clean run at commit e004b76 (make signoff; the top's run repeated alone after an out-of-memory stop) | pass |
| Exit 1 | Flat setup and hold across the hierarchy, func, slow and fast corner | 0 ps | | setup +14.7 and +192.5 ps, hold +19.5 and +5.4 ps *est.* | clean run at commit e004b76, project flat check | pass |
| Exit 1 | Flat setup and hold, shift, slow and fast corner | 0 ps | | setup +4,251.5 and +4,435.1 ps, hold +19.5 and +6.2 ps; across a tile edge hold +28.7 ps at fast *est.* | clean run at commit e004b76, project flat check | pass |
| Exit 1 | Coverage, lines and branches (sign-off bar) | 90% | 100%, 100% | 100%, 99.9% | clean run at commit e004b76 | pass |
| Exit 1 | Mutants caught (sign-off bar 85%) | 26 of 30 | 27 of 30 (18 of 20 control) | 26 of 30 (16 of 20 control), under every simulator seed 1 to 8 | clean run at commit e004b76; seeds 1 to 8 by hand on the same testbench | pass |
| Exit 1 | Testbench runtime, all twelve runs | 40 s | 32.0 s | 35.1 s | clean run at commit e004b76 | pass |
| Exit 2 | Insertion delay and skew within their limits at every flop | 650 ps, 120 ps | 232.5, 171.6, 136.7 ps; 32.3, 26.0, 24.2 ps | 587.5, 430.1, 340.7 ps; 95.5, 59.1, 46.6 ps (slow, typical, fast) | clean run at commit e004b76, project clock check (typical and fast with the check of commit be9c8c2) | pass |
| Exit 3 | Sustained run meets the throughput target | at least 0.5 | | 0.5178 | clean run at commit e004b76 | pass |
| Exit 4 | Hand-off views from one clean sign-off run | one run | written and read back | written and read back (44 checks) | make handoff on the clean run's build at commit e004b76; release 1.0 not yet made | miss: release open |

Cell counts at synthesis are 27,568 a tile and 117,573 at the top (as the
sign-off command counts them), 365,704 with nine tiles, against the planned
320,000; TILE_ROWS stays 3.

Closed: the specification and review table, the reference model, the full
RTL at its planned size, the testbench (twelve runs) with a directed frame
for top mutant 4 (26 of 30 caught under every simulator seed 1 to 8), the
issue-slot check of one sample per cycle while the brick is resident, the
tile and the top to GDS through scan and the ECO stage, designed clock
trees, placed timing within about 5% of the period at both levels, flat
timing at both corners in both modes, the clock check at three corners,
the layout pictures, the hand-off views (`make handoff`), and one clean
`make signoff` of both levels.

Open: release 1.0 (one commit with a clean `make signoff`, `make handoff`
and the sign-off command's release run at each level). signoff/pending is
empty.

Known points:

- The top's global route ends with 338 tracks of overflow after repair,
  all around the pin channel between SRAMs 2 and 3 over the south-west
  placement region; the detailed router closes it with no violation.
  Five trials did not remove it without a cost (the overflow record in
  runs/).
- The top's whole sign-off run needs about 25 GB and must run alone: with
  other jobs beside it the machine's out-of-memory killer stopped one.
- Mutants 15 and 24 of the top move only the time of an event that the
  specification does not bound, and 1 and 10 change no output; section
  12.5 of the specification gives each reason.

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
(integration notes, section 10).

The build needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with
NumPy, GNU time, and the four tools named in tools/README.rst. Make build/ a link to a
scratch folder first. Each stage keeps a digest of its inputs and reruns
only when their content changes.
