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

The table compares the requirements' targets with the measured figures.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Setup at 740.7 ps, slow corner (sign-off) | 0 ps | +18.7 ps | +15.1 ps | tile 3; top 13 |
| Hold, fast corner (sign-off) | 0 ps | +6.1 ps | +10.3 ps | tile 3; top 13 |
| Flat setup / hold across the hierarchy | 0 ps | n/a | +14.7 / +5.4 ps | top 13 |
| Placed setup, slow corner | about -37 ps | -5.2 ps | -38.2 ps (5.2% of the period) | tile 3; top 13 |
| Insertion delay, every flop and SRAM | 650 ps | 232.5 ps | 587.5 ps | tile 3; top 13 |
| Flop skew across the array | 120 ps | 32.3 ps | 95.5 ps | tile 3; top 13 |
| Port registers from their mean arrival | 37.0 ps | pass | 27.6 ps | tile 3; top 13 |
| Hold buffers, share of cell area | 7% | 1.91% | 5.82% | tile 3; top 13 |
| SLVT cells, share | 32% | 11.24% | 7.36% | tile 3; top 13 |
| Tile utilization at start | 68% | 68.0% | | tile 3 |
| Tile aspect | 1:1.2 | 1:1.001 | | tile 3 |
| Channels between tiles | 10 um | | 9.99 um | top 13 |
| Static IR drop | tile 0.6%, top 2.4% | 0.19% | VDD 1.02%, VSS 1.70% | tile 3; top 13 |
| Router violations, sign-off drc | 0 | 0, pass | 0; drc pass on 314 of 1,568 windows | tile 3; top 13 |
| Scan chains shifted | all | 8 of 8 | 32 of 32 | tile 3; top 13 |
| Throughput | 0.5 samples per tile per cycle | | 0.518 | workload run, commit 54da3c1 and later |
| Coverage, lines and branches | 90% | 100% | 100% lines, 99.9% branches | tile: whole run at commit 2cb2d1d; top: whole run at commit a97a99e |
| Mutants caught (bar 26 of 30) | 26 | 27 (18 of 20 in control logic) | 26 (16 of 20 in control logic) | tile: whole run at commit 2cb2d1d; top: whole run at commit a97a99e |
| Testbench runtime, all runs | 40 s | 33.0 s | 33.9 s | tile: whole run at commit 2cb2d1d; top: whole run at commit a97a99e, beside a tile run |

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
