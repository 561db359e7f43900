# Deseronto-VRE

Deseronto-VRE is the volume rendering engine of a 4D ultrasound SoC, on the
ASAP7 PDK at 1.35 GHz (740.7 ps). Nine identical ray-casting tiles, in three
columns of three (TILE_ROWS = 3), sample, classify and composite packets of
eight rays. A strip on the south edge holds the brick cache of eight
256x128 SRAMs, the two region-table SRAMs, the ray scheduler, the AXI4 read
master, the AXI4-Stream pixel output and the AXI4-Lite registers. The tile
(vre_tile) is hardened once and placed nine times in the top (vre_top).

<img src="runs/vre_top.png" width="240" alt="Layout of vre_top: the nine tiles in three columns over the strip of ten SRAMs and the port units on the south edge">

*Top run 14 as the release 1.1 run built it: tiles, SRAMs, placement
regions and logic density, drawn from the DEF with no wiring (`make
picture-top`).*

## Targets

The table compares every target of the requirements and every exit
criterion with its measured figure. "Release run" is the release run of
release 1.1 at commit 8523ae8 (below), which rebuilt tile run 3 and top
run 14 from a fresh clone and signed off both levels. Figures marked
*est.* rest on the SRAM's typical-only timing view or its stated power,
and are estimates.

| Section | Target | Limit | Tile | Top | Run and commit | Verdict |
|---|---|---|---|---|---|---|
| Throughput | Sustained workload, samples per tile per cycle | at least 0.5 | | 0.5178 (15,243 cycles) | release run, commit 8523ae8 | pass |
| Throughput | One sample per cycle while the brick is resident | every resident slot issues | 81,100 of 81,100 slots issued (100%), all nine tiles | | release run, commit 8523ae8, project issue-slot check | pass |
| Throughput | Tiles per column | 2 to 4 | | 3 | RTL of commit 8523ae8 (TILE_ROWS) | pass |
| Clocks | Setup at 740.7 ps, slow corner, 5% OCV | 0 ps | +18.7 ps | +23.5 ps *est.* | release run, commit 8523ae8 | pass |
| Clocks | Hold, fast corner (slow corner) | 0 ps | +6.1 ps (+23.2 ps) | +1.1 ps (+15.8 ps) *est.* | release run, commit 8523ae8 | pass |
| Clocks | lite_clk divided from clk, synchronous, no asynchronous clock | timed, not synchronized | | 0 unlisted crossings, 2 reset synchronizers (crossings item) | release run, commit 8523ae8 | pass |
| Clocks | Scan shift at 100 MHz, setup and hold | 0 ps | +9,278.0 ps, +6.1 ps | +4,251.2 ps, +1.1 ps | release run, commit 8523ae8 | pass |
| Clocks | Full scan and clock gating, chains shifted | every chain | 8 of 8 | 32 of 32, 119,160 flops | release run, commit 8523ae8, project scan check | pass |
| Targets | Setup and hold uncertainty | 22 ps, 10 ps | applied | applied | release run, commit 8523ae8, constraints and sign-off sdc item | pass |
| Targets | Port budgets: read master 40%, stream 45%, AXI4-Lite 50% | 0 ps | output +69.9 ps | output +134.9 ps, every path from an input within the worst setup of +23.5 ps | release run, commit 8523ae8 | pass |
| Targets | Reset port to valid port, slow corner | 0 ps | | +211.5 ps (m_axis_tvalid) to +486.0 ps (s_axil_rvalid) | slack item, clean sign-off run at eec4679 (same design) | pass |
| Targets | Insertion delay, clk pin to every flop and SRAM, slow corner | 650 ps | 232.5 ps | 578.5 ps | release run, commit 8523ae8, project clock check | pass |
| Targets | Flop skew across the array, slow corner | 120 ps | 32.3 ps | 95.1 ps | release run, commit 8523ae8, project clock check | pass |
| Targets | Port registers from their mean arrival (sign-off limit 37.0 ps) | 30 ps | 13.3 ps | 15.5 ps (clk), 15.6 ps (lite_clk) | release run, commit 8523ae8, clocks item | pass |
| Targets | Hold buffers, share of cell area | under 7% | 1.91% | 5.59% | release run, commit 8523ae8, project cell check | pass |
| Targets | SLVT cells, share | at most 32% | 11.24% | 7.23% | release run, commit 8523ae8, project cell check | pass |
| Targets | Tile utilization at start | 68% | 68.0% | | release run, commit 8523ae8 (tile run 3 rebuilt), floorplan check | pass |
| Targets | Plain channels between tiles | at most 10 um | | 9.936 um in x, 9.99 um in y | release run, commit 8523ae8 (top run 14 rebuilt), floorplan check and DEF | pass |
| Targets | Static IR drop per rail, VDD and VSS | tile 0.6%, top 2.4%, 3% in all | 0.16%, 0.19% *est.* | 1.13%, 1.39% *est.* | release run, commit 8523ae8 | pass |
| Targets | Power on the sustained workload, typical corner | | 11.4 mW | 242.0 mW *est.* (tiles and SRAMs 180.6 mW) | release run, commit 8523ae8 | measured |
| Floorplan | Rectangle with the tiles in a regular grid | | | 317.142 x 486.000 um, 3 x 3 at 102.384 x 102.330 um | release run, commit 8523ae8 (top run 14 rebuilt), floorplan check and DEF | pass |
| Floorplan | Outline at RTL freeze | tile 8,540 um2, top 155,000 um2 | 8,536.6 um2 | 154,131 um2 | release run, commit 8523ae8, goals items | pass |
| Floorplan | Strip on the south edge, every port and the clock on that edge | | | 169.01 um strip, 552 of 552 ports on the south edge | release run, commit 8523ae8 (top run 14 rebuilt), floorplan check and DEF | pass |
| Floorplan | Tile aspect | within 1:1.2 | 1:1.001 | | release run, commit 8523ae8 (tile run 3 rebuilt), floorplan check | pass |
| Floorplan | Bus and return pins in line across each channel, nothing of the top over a tile | | pin sides and offsets checked | routing blockages over all 9 tiles | release run, commit 8523ae8 (tile run 3 and top run 14 rebuilt), floorplan checks and DEF | pass |
| Floorplan | Routing layers: tile M1 to M6, top M1 to M7, M8 and M9 for power | | M6 at most | 0 nets above M7 | release run, commit 8523ae8, routing items and floorplan checks | pass |
| Exit 1 | SIGNOFF PASS at each level | PASS | SIGNOFF PASS (28 items) | SIGNOFF PASS (30 items, levels and goals met) | release run, commit 8523ae8, with the release bars | pass |
| Exit 1 | Flat setup and hold across the hierarchy, func, slow and fast corner | 0 ps | | setup +14.7 and +184.1 ps, hold +18.7 and +5.1 ps *est.* | release run, commit 8523ae8, project flat check | pass |
| Exit 1 | Flat setup and hold, shift, slow and fast corner | 0 ps | | setup +4,228.9 and +4,388.4 ps, hold +18.7 and +5.1 ps *est.* | release run, commit 8523ae8, project flat check | pass |
| Exit 1 | Coverage, lines and branches (sign-off bar) | 90% | 100%, 100% | 100%, 99.88% (836 of 837) | release run, commit 8523ae8 | pass |
| Exit 1 | Mutants caught (sign-off bar 85%) | 26 of 30 | 27 of 30 (18 of 20 control) | 26 of 30 (16 of 20 control) | release run, commit 8523ae8 (sign-off seed 1) | pass |
| Exit 1 | Testbench runtime, all twelve runs | 40 s | 33.4 s | 35.1 s | release run, commit 8523ae8 (45 to 51 s in earlier runs on a slower machine or beside other jobs) | pass |
| Exit 2 | Insertion delay and skew within their limits at every flop | 650 ps, 120 ps | 232.5, 171.6, 136.7 ps; 32.3, 26.0, 24.2 ps | 578.5, 433.2, 349.9 ps; 95.1, 75.5, 66.8 ps (slow, typical, fast) | release run, commit 8523ae8, project clock check | pass |
| Exit 3 | Sustained run meets the throughput target | at least 0.5 | | 0.5178 | release run, commit 8523ae8 | pass |
| Exit 4 | Hand-off views from one clean sign-off run | one run | 12 views written and read back (11 checks) | 12 views written and read back (11 checks) | release run, commit 8523ae8, make handoff inside make release | pass |

Cell counts at synthesis in the release run are 27,568 a tile and 117,638
at the top (as the sign-off command counts them), 365,417 with nine tiles, against the
planned 320,000; TILE_ROWS stays 3.

## Sign-off

Release 1.1 is commit 8523ae8, signed off on 2026-12-27 by its release
run (record in runs/). A fresh clone on an empty build ran `make release`
in 2 hours 48 minutes; both levels were built from the RTL, and the
sign-off command read, under its release bars,

    SIGNOFF PASS vre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with levels reading the tile's run of the same build and the record item
finding every main figure equal to runs/signoff.csv. Every project check
(53 results) and both floorplan checks passed, and `make handoff` wrote
the views of both levels, whose 22 read-back checks passed.

Release 1.1 mends two faults of the top's RTL in release 1.0: FRAME_CYCLES
read as a live count while a frame ran and was cleared by the next start,
and the AXI valid outputs (m_axi_arvalid, m_axis_tvalid, s_axil_bvalid,
s_axil_rvalid) stayed high for two or three edges after their reset port
fell. Each valid is now 0 from the first clock edge at which its reset
port is low (interface, sections 2 to 4), and FRAME_CYCLES holds the last
completed frame's count. The tile is unchanged. Release 1.0 (commit
1e73cda) carries both faults and should not be integrated.

The commits after 8523ae8 add the descriptor-wait check below, with its
documents, and change no RTL, constraint or flow file. `make release` at
those commits fails on that check.

Closed: the specification and review table, the reference model, the full
RTL at its planned size, the testbench (twelve runs) with a directed frame
for top mutant 4 and checks of FRAME_CYCLES and of the valid outputs in
reset, the issue-slot check of one sample per cycle while the brick is
resident, the tile and the top to GDS through scan and the ECO stage,
designed clock trees, flat timing at both corners in both modes, the
clock check at three corners, the layout pictures, the hand-off views and
integration notes, release 1.1 from one clean run, and CI's proof that
the top's ECO netlist equals the RTL.

Open: signoff/pending holds one row, descriptor_wait, below. The known
limits are listed in the integration notes (section 9); the main ones are
these.

- The descriptor-wait check of design review finding R10 (specification,
  section 12.5) fails on the RTL of release 1.1: in frame 0 of the
  workload run a free tile waits behind ray setup for 1,837 tile cycles
  (`make check-issue-slots` at commit ec10f07), against the
  specification's section 4.3, because the descriptor queue counts the
  entries still in the dividers among its four. A trial copy with a queue
  of eight, not in the repository, passed the check, gave 0.5331 samples
  per tile per cycle and laid out with the release's setup slack (record
  of the descriptor-wait check in runs/). The check is a project check of `make checks`, so `make
  signoff` and `make release` fail on it until the queue is mended.
- Paths through the SRAMs, power and IR drop rest on the SRAM's typical
  timing view and stated power, and are estimates. The SRAM has no layout
  in the kit, so its cell is empty in the GDS.
- The kit has no LVS deck for ASAP7 (metal and vias are traced to the
  cells' pins), and the DRC deck runs on the windows that the sign-off
  command draws, not on the whole die.
- The top's global route ends with 510 tracks of overflow after repair in
  top run 14 (338 in top run 13), all around the pin channel between
  SRAMs 2 and 3 over the south-west placement region; the detailed router
  closes it with no violation. Five trials on top run 13 did not remove it
  without a cost (the overflow record in runs/).
- Of the top's mutants in the release run, 15 and 24 survive because
  they move only the time of an event that the specification does not
  bound, and 1 and 10 because they change no output; section 12.6 of the
  specification gives each reason.
- The twelve testbench runs took 33.4 s and 35.1 s in the release run,
  under the specification's 40 s, but 45 to 51 s on the machine of the
  clean runs at eec4679 and c23fc0c; the figure follows the machine.
- A frame's end test does not see a brick request still on a return
  chain; the margin that keeps it safe in every run is not enforced by
  the RTL (integration notes, section 9). This was found by reading the
  RTL.
- The top's whole sign-off run needs up to about 44 GB of memory in all
  (clean sign-off run at c23fc0c) and must run alone beside at most small
  jobs; the sign-off process itself held 35.3 GB in the release run. It took 2 hours 18 minutes in the release
  run, and it must start after the tile's whole run on the same build
  has ended.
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
