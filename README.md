# Deseronto-VRE

Deseronto-VRE is the volume rendering engine of a 4D ultrasound SoC on the
ASAP7 PDK at 1.35 GHz. Nine identical ray-casting tiles, in three columns
of three (TILE_ROWS = 3), sample and composite packets of eight rays; a
strip on the south edge holds the brick cache of eight 256x128 SRAMs, the
two region-table SRAMs, the ray scheduler, the AXI4 read master, the
AXI4-Stream pixel output and the AXI4-Lite registers.

![tile layout](runs/vre_tile.png)

The design is **not signed off**. The figures below come from the runs
named in runs/runs.rst. Tile run 1 used the tile RTL as committed (unchanged
up to cc271f0). Top run 1 was synthesized from the working tree at fbec0b6,
which then held uncommitted changes to the brick path, so its figures are
indicative only until the top is rerun from a commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period | 740.7 ps | tile +12.2 ps; top -230 ps after placement | tile 1, top 1 |
| Insertion delay | at most 650 ps | tile 210 ps | tile 1 |
| Skew | at most 120 ps | tile 26 ps | tile 1 |
| Hold buffers | under 7% of cell area | tile 1.7% | tile 1 |
| SLVT cells | at most 32% | tile 15.9% | tile 1 |
| Tile utilization at start | 68% | 68.0% | tile 1 |
| Tile aspect | within 1:1.2 | 1:1.001 | tile 1 |
| Channels between tiles | at most 10 um | 9.99 um | top 1 |
| Throughput | at least 0.5 samples per tile per cycle | 0.236 | workload testbench run |
| Top setup, IR drop, DRC, LVS | see signoff/pending | not run | |

Closed: specification (doc/), reference model and cases, full RTL, the
testbench (all twelve runs pass), tile to GDS, top through placement,
floorplan, early sign-off and equivalence checks of the tile.
The mutant check at the top passes (27 of 30 over all modules, 16 of 20
in control logic, in a fresh clone of cc271f0).
Open: top timing, throughput, clock tree and routing of the top, whole
sign-off runs. Every open item stands in signoff/pending.

Test command: `make check` (CI runs it through `.ci/run`). It needs the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Python 3 with NumPy, and the tools listed in tools/README.rst.
