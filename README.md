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

The design is **not signed off**. Every figure below comes from the run
named beside it, and runs/runs.rst gives each run's commit. Tile run 3 and
top run 10 were built from commit 7aa4f6f, and later commits change no
input of the flow. RTL freeze was
declared at commit 26cee1d, and the RTL has not changed since.

The table compares the requirements' targets with the measured figures.
Tile run 3 and top run 10 are the layouts that this commit builds; top run
8 is the same top with the earlier tree and no ECO.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Setup at 740.7 ps, slow corner (sign-off) | 0 ps | +18.7 ps | +24.1 ps | tile 3; top 10 |
| Hold, fast corner (sign-off) | 0 ps | +6.1 ps | +8.0 ps | tile 3; top 10 |
| Flat setup / hold across the hierarchy | 0 ps | n/a | +11.1 / +1.2 ps | top 10 |
| Placed setup, slow corner | about -37 ps | -5.2 ps | -108.1 ps | tile 3; top 8 to 10 |
| Insertion delay, every flop and SRAM | 650 ps | 232.5 ps | 586.6 ps | tile 3; top 10 |
| Flop skew across the array | 120 ps | 32.3 ps | 106.2 ps | tile 3; top 10 |
| Port registers from their mean arrival | 37.0 ps | pass | pass (sign-off clocks) | tile 3; top 10 |
| Hold buffers, share of cell area | 7% | 1.91% | 2.23% | tile 3; top 10 |
| SLVT cells, share | 32% | 11.24% | 5.93% | tile 3; top 10 |
| Tile utilization at start | 68% | 68.0% | | tile 3 |
| Tile aspect | 1:1.2 | 1:1.001 | | tile 3 |
| Channels between tiles | 10 um | | 9.99 um | top 10 |
| Static IR drop | tile 0.6%, top 2.4% | 0.19% | VDD 0.76%, VSS 1.44% | tile 3; top 10 |
| Router violations, sign-off drc | 0 | 0, pass | 0; drc pass on top 8 | tile 3; top 8 and 10 |
| Scan chains shifted | all | 8 of 8 | 32 of 32 | tile 3; top 10 |
| Throughput | 0.5 samples per tile per cycle | | 0.519 | workload run, commit 26cee1d |
| Coverage, lines and branches | 90% | 100% | 100% | function runs of the testbench at commit 57cba2b |
| Mutants caught (bar 26 of 30) | 26 | 25 | 25 | mutant runs at commit 57cba2b |
| Testbench runtime, all runs | 40 s | 39.2 s under load | 31.7 s under load | function runs at commit 57cba2b, side by side with the mutant runs |

The sign-off command ran whole on tile run 3 (SIGNOFF OPEN: 25 items
passed, mutants open) and on top run 8 (SIGNOFF FAIL: 26 passed, clocks and
levels failed, mutants open). Top run 10 changed only the clock tree and
the ECO, and the command's items that read the layout were run again on it
in parts (vre_top_run10.rst), all but drc and gatesim; levels is open
because the tile's own run is open. The records are in
runs/. Power of the top is 131.2 mW at the workload (top run 8). Cell
counts at synthesis are 27,568 a tile and 111,624 at the top, 359,736
with nine tiles, against the planned 320,000; TILE_ROWS stays 3.

Closed: the specification and review table, the reference model, the full
RTL at its planned size, the testbench (twelve runs, with coverage of 100%
of lines and branches at both levels), the tile and the top to GDS through
scan, designed clock trees, routing and the top's ECO stage, a whole
sign-off run of each level, the project's own checks in `make signoff`,
flat timing across the hierarchy, and RTL freeze.

Open:

- Mutants: 25 of 30 caught at each level, under the bar of 26. The
  specification (section 12.5) gives each survivor: most change only the
  cycles of leaps, requests and pixels, which the interface leaves open,
  and the pixel FIFO two entries short of its stop margin fills but never
  overflows. One at the top (a brick-cache way in bank 5 taken while its
  prefetch fill is in flight) could lose data, and no run reaches it.
- Placed setup of the top is -108.1 ps against the aim of about -37 ps,
  on the read master's address products. The routed top meets timing.
- The command's drc and gatesim have not run on top run 10. Top run 8,
  with the same placement and RTL, passed both; run 10's routing differs
  where the tree and its repair moved, and its netlist by the 40 swaps,
  which the equivalence checks prove. A first partial run on run 10 was
  stopped by the machine running out of memory, and the rest was run
  again without gatesim for time.

Every open item stands in signoff/pending with its figure.

## Building and testing

Test command: `make check`, which CI runs through `.ci/run`. It checks the
model, runs the sign-off command's function items at both levels, takes
the tile to GDS and its views, the top to GDS and through its ECO stage,
and runs the floorplan, early sign-off and equivalence checks. `make
signoff` builds both levels, runs the sign-off command whole on each, and
then every project check (`make checks`).

The build needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with
NumPy, and the four tools named in tools/README.rst. Make build/ a link to a
scratch folder first. Each stage keeps a digest of its inputs and reruns
only when their content changes.
