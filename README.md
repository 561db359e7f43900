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

The design is **not signed off** as one verdict: the tile is (SIGNOFF
PASS at commit 2cb2d1d), and the top passed every item of the sign-off
command, 28 in one whole run and levels in a part run after the tile's. Every figure below comes from the run named
beside it, and runs/runs.rst gives each run's commit. This commit builds
tile run 3 (layout unchanged since commit 7aa4f6f) and top run 13 (RTL of
commit 3f4400a, flow of commit 274a44a). RTL freeze was declared at commit
26cee1d. Commits aa71e0e, 54da3c1 and 3f4400a then changed the top's RTL
for placed timing and port skew only, and the tile's RTL is unchanged.

The table compares every target with its measured figure. Tile figures
come from tile run 3 (layout of commit 7aa4f6f) and top figures from top
run 13 (RTL of commit 3f4400a, flow of commit 274a44a), each with the run
named beside it. Figures marked *est.* rest on the SRAM's typical-only
timing view or its stated power, and are estimates.

| Section | Target | Limit | Tile | Top | Run and commit | Verdict |
|---|---|---|---|---|---|---|
| Throughput | Sustained workload, samples per tile per cycle | at least 0.5 | | 0.5178 (15,243 cycles) | whole sign-off run at commit a97a99e | pass |
| Throughput | One sample per cycle while the brick is resident | 1 | not measured | | no run counts it | miss: not measured |
| Throughput | Tiles per column | 2 to 4 | | 3 | RTL (TILE_ROWS) | pass |
| Clocks | Setup at 740.7 ps, slow corner, 5% OCV | 0 ps | +18.7 ps | +15.1 ps *est.* | whole sign-off runs at commits 1693152 (tile) and a97a99e (top) | pass |
| Clocks | Hold, fast corner (slow corner) | 0 ps | +6.1 ps | +10.3 ps (+25.8 ps) *est.* | as above | pass |
| Clocks | lite_clk divided from clk, synchronous, no asynchronous clock | timed, not synchronized | | 0 unlisted crossings, 2 reset synchronizers | whole sign-off run at commit a97a99e | pass |
| Clocks | Scan shift at 100 MHz, setup and hold | 0 ps | | +4,301.9 ps, +10.3 ps | whole sign-off run at commit a97a99e | pass |
| Clocks | Full scan and clock gating, chains shifted | every chain | 8 of 8 | 32 of 32, 119,128 flops | tile run 3 and top run 13, project scan check | pass |
| Targets | Setup and hold uncertainty | 22 ps, 10 ps | applied | applied | constraints, sign-off sdc item | pass |
| Targets | Port budgets: read master 40%, stream 45%, AXI4-Lite 50% | 0 ps | | input +15.1 ps, output +143.1 ps | whole sign-off run at commit a97a99e | pass |
| Targets | Insertion delay, clk pin to every flop and SRAM, slow corner | 650 ps | 232.5 ps | 587.5 ps | tile run 3 and top run 13, project clock check | pass |
| Targets | Flop skew across the array, slow corner | 120 ps | 32.3 ps | 95.5 ps | tile run 3 and top run 13, project clock check | pass |
| Targets | Port registers from their mean arrival (sign-off limit 37.0 ps) | 30 ps | 13.3 ps | 27.6 ps | whole sign-off runs at commits 1693152 (tile) and a97a99e (top) | pass |
| Targets | Hold buffers, share of cell area | under 7% | 1.91% | 5.82% | tile run 3 and top run 13, project cell check | pass |
| Targets | SLVT cells, share | at most 32% | 11.24% | 7.36% | tile run 3 and top run 13, project cell check | pass |
| Targets | Tile utilization at start | 68% | 68.0% | | tile run 3 | pass |
| Targets | Plain channels between tiles | at most 10 um | | 9.936 um in x, 9.99 um in y | top run 13, floorplan log | pass |
| Targets | Static IR drop per rail, VDD and VSS | tile 0.6%, top 2.4%, 3% in all | 0.16%, 0.19% *est.* | 1.02%, 1.70% *est.* | whole sign-off runs at commits 1693152 (tile) and a97a99e (top) | pass |
| Floorplan | Rectangle with the tiles in a regular grid | | | 317.142 x 486.000 um, 3 x 3 at 102.384 x 102.330 um | top run 13, floorplan log and check | pass |
| Floorplan | Outline at RTL freeze | tile 8,540 um2, top 155,000 um2 | 8,536.6 um2 | 154,131 um2 | tile run 3 and top run 13 | pass |
| Floorplan | Strip on the south edge, every port and the clock on that edge | | | 169.01 um strip, 552 of 552 ports on the south edge | top run 13, floorplan log and DEF | pass |
| Floorplan | Tile aspect | within 1:1.2 | 1:1.001 | | tile run 3 | pass |
| Floorplan | Bus and return pins in line across each channel, nothing of the top over a tile | | pin sides and offsets checked | routing blockages over all 9 tiles | tile run 3 (floorplan check) and top run 13 | pass |
| Floorplan | Routing layers: tile M1 to M6, top M1 to M7, M8 and M9 for power | | M6 at most | 0 nets above M7 | tile run 3 and the whole sign-off run at commit a97a99e | pass |
| Exit 1 | SIGNOFF PASS at each level | PASS | SIGNOFF PASS (27 items) | 28 items pass, levels failed, then passed alone | whole sign-off runs at commits 2cb2d1d (tile) and a97a99e (top) | miss: no single PASS of the top |
| Exit 1 | Flat setup (slow) and hold (fast) across the hierarchy, func | 0 ps | | +14.7 ps, +5.4 ps *est.* | top run 13, project flat check | pass |
| Exit 1 | Flat setup (fast) and hold (slow), func | 0 ps | | +192.5 ps, +19.5 ps *est.* | top run 13, project flat check | pass |
| Exit 1 | Flat hold in shift mode, fast corner | 0 ps | | +6.2 ps *est.* | top run 13, project flat check | pass |
| Exit 1 | Coverage, lines and branches (sign-off bar) | 90% | 100%, 100% | 100%, 99.9% | whole sign-off runs at commits 1693152 (tile) and a97a99e (top) | pass |
| Exit 1 | Mutants caught (sign-off bar 85%) | 26 of 30 | 27 of 30 | 26 of 30 | whole sign-off runs at commits 1693152 (tile) and a97a99e (top) | pass |
| Exit 2 | Insertion delay and skew within their limits at every flop | 650 ps, 120 ps | | 587.5 ps, 95.5 ps at the slow corner only | top run 13, project clock check | pass |
| Exit 3 | Sustained run meets the throughput target | at least 0.5 | | 0.5178 | whole sign-off run at commit a97a99e | pass |
| Exit 4 | Hand-off views from one clean sign-off run | one run | | not yet made | | miss: open |

The sign-off command ran whole on top run 13 at commit a97a99e and passed
28 items, among them slack, corners, clocks (port skew 27.6 ps), electrical,
power, ir, drc (314 windows), lvs, gatesim, coverage, bench and mutants
(26 of 30, and 16 of 20 in control logic). It failed levels only, because
the tile's whole run on record (commit 1693152, SIGNOFF PASS) predates the
top's RTL change of commit 3f4400a, and the tile's bench runs through the
top's RTL. The tile's whole run was then repeated at commit 2cb2d1d
(SIGNOFF PASS, 27 items), and the top's levels item passed on it
in a part run. The top's figures are now in runs/signoff.csv
(vre_top_run13.rst).
Cell counts at synthesis are 27,568 a tile and 117,592 at the top
(synthesis report), 365,704 with nine tiles, against the planned 320,000;
TILE_ROWS stays 3.

Closed: the specification and review table, the reference model, the full
RTL at its planned size, the testbench (twelve runs), the tile signed off,
the testbench runtime (under 40 s at both levels), the tile and the top
to GDS through scan, designed clock trees with the tile clock pins
balanced after global routing, placement regions for the port units,
routing and the top's ECO stage, placed timing within about 5% of the
period at both levels, the project's own checks in `make signoff`, flat
timing across the hierarchy, and every sign-off item of the top.

Open: a single whole run of the top that reads SIGNOFF PASS. signoff/pending
is empty.

Known weakness:

- Mutant 4 of the top is caught only with the simulator's seed 1, which
  the sign-off command uses: the catch rests on the DRAM model's random
  address gaps (seeds 1, 4 and 6 of 1 to 8 catch it). A change to the
  random stream can bring the count back to 25 of 30.

## Building and testing

Test command: `make check`, which CI runs through `.ci/run`. It checks the
model, runs the sign-off command's function items at both levels, takes
the tile to GDS and its views, the top to GDS and through its ECO stage,
and runs the floorplan, early sign-off and equivalence checks. `make
signoff` builds both levels, runs the sign-off command whole on each, and
then every project check (`make checks`). The top's whole run needs about
25 GB of memory and must run alone.

The build needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with
NumPy, and the four tools named in tools/README.rst. Make build/ a link to a
scratch folder first. Each stage keeps a digest of its inputs and reruns
only when their content changes.
