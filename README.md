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
named beside it, and runs/runs.rst gives each run's commit. This commit
builds tile run 3 (unchanged since commit 7aa4f6f) and top run 12 (RTL of
commit 54da3c1, flow of commit cc4d34a). RTL freeze was declared at commit
26cee1d. Commits aa71e0e and 54da3c1 then changed the top's RTL for placed
timing only, and the tile's RTL is unchanged.

The table compares the requirements' targets with the measured figures.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Setup at 740.7 ps, slow corner (sign-off) | 0 ps | +18.7 ps | +0.6 ps (run 11) | tile 3; top 11 |
| Hold, fast corner (sign-off) | 0 ps | +6.1 ps | +3.7 ps (run 11) | tile 3; top 11 |
| Flat setup / hold across the hierarchy | 0 ps | n/a | +14.0 / +4.2 ps | top 12 |
| Placed setup, slow corner | about -37 ps | -5.2 ps | -67.3 ps | tile 3; top 12 |
| Insertion delay, every flop and SRAM | 650 ps | 232.5 ps | 611.4 ps | tile 3; top 12 |
| Flop skew across the array | 120 ps | 32.3 ps | 130.5 ps (fails) | tile 3; top 12 |
| Port registers from their mean arrival | 37.0 ps | pass | pass (sign-off clocks, 16 of 16) | tile 3; top 11 |
| Hold buffers, share of cell area | 7% | 1.91% | 6.18% | tile 3; top 12 |
| SLVT cells, share | 32% | 11.24% | 13.73% | tile 3; top 12 |
| Tile utilization at start | 68% | 68.0% | | tile 3 |
| Tile aspect | 1:1.2 | 1:1.001 | | tile 3 |
| Channels between tiles | 10 um | | 9.99 um | top 11 |
| Static IR drop | tile 0.6%, top 2.4% | 0.19% | VDD 0.99%, VSS 1.40% | tile 3; top 11 |
| Router violations, sign-off drc | 0 | 0, pass | 0 (run 12); drc pass on 314 of 1,568 windows (run 11) | tile 3; top 11, 12 |
| Scan chains shifted | all | 8 of 8 | 32 of 32 | tile 3; top 12 |
| Throughput | 0.5 samples per tile per cycle | | 0.518 | workload run, commit 54da3c1 |
| Coverage, lines and branches | 90% | 100% | 100% lines, 99.9% branches | function runs, tile at commit 57cba2b, top at commit 7eee600 |
| Mutants caught (bar 26 of 30) | 26 | 25 | 24 | tile: mutant run at commit 57cba2b; top: CI and a mutant run at commit 7eee600 |
| Testbench runtime, all runs | 40 s | 42.7 s (39.2 s in another run) | 40.0 s (34.0 s in another run) | CI at commit 4368763; others: tile function run at commit 57cba2b, top function run at commit 7eee600 |

The sign-off command ran whole on tile run 3 (SIGNOFF OPEN: 25 items
passed, mutants open) and on top run 8 (SIGNOFF FAIL: 26 passed).
On top run 11 it ran in parts (vre_top_run11.rst), after the machine's
memory stopped a whole run: every item passed but mutants (open) and
levels (failed, because the tile's recorded run predates the top's RTL
change). The sign-off command has not yet run on top run 12, so the
sign-off rows of the top in the table are run 11's. Cell counts at
synthesis are 27,568 a tile and 117,227 at the top (synthesis report),
365,339 with nine tiles, against the planned 320,000; TILE_ROWS stays 3.

Closed: the specification and review table, the reference model, the full
RTL at its planned size, the testbench (twelve runs),
the tile and the top to GDS through scan, designed clock trees, placement
regions for the port units, routing and the top's ECO stage, a whole
sign-off run of each level, the project's own checks in `make signoff`, and
flat timing across the hierarchy.

Open:

- Placed setup of the top is -67.3 ps against the aim of about -37 ps.
  The reset tree, the tag store's bypass loop and the assembler's slot
  paths, the worst groups of run 11, are fixed in the RTL. The worst
  endpoint moves with every change of the netlist, and the tag store and
  the assembler's slot table spread over two SRAM channels
  (vre_top_run12.rst). The routed top meets timing.
- Flop skew across the array is 130.5 ps against the limit of 120 ps on
  top run 12 (114.2 ps on run 11): the assembler's image registers behind
  their clock gates arrive latest.
- Mutants: 25 of 30 caught at the tile and 24 of 30 at the top, under the
  bar of 26. The specification (section 12.5) gives each survivor. Most
  change only the cycles of leaps, requests and pixels, which the interface
  leaves open, or nothing at the ports. Top mutant 9 reads a divisor copy
  that always equals its own; the command proved that before the RTL
  change, but its proof no longer finishes. Top mutant 1 (a brick-cache
  way in bank 5 taken while its prefetch fill is in flight) could lose
  data, and no run reaches it.
- One branch of the read master is reached by no run: a response record
  written into the slot that becomes the head in the cycle that the head
  pops. Branch coverage is 99.9% at the top.
- Sign-off setup of the top was +0.6 ps on run 11, on m_axis_tready into
  the stream output, whose registers stand beside their ports and took
  hold buffers for the port's zero minimum delay.
- Testbench runtime: the twelve runs took 42.7 s at the tile and 40.0 s
  at the top in CI at commit 4368763, over the 40 s target, and 34.0 to
  39.2 s in other runs.
- Levels fails at the top: the tile's recorded sign-off run (tile run 3)
  predates the top's RTL change. A new whole tile run was stopped
  unfinished at the end of the session.
- The top's sign-off items ran in parts on run 11, not as one whole
  run, because the whole run needs the machine's memory to itself, and
  have not run on run 12.

Every open item stands in signoff/pending with its figure.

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
