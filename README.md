# Deseronto-VRE

Deseronto-VRE is the volume rendering engine of a 4D ultrasound SoC, on the
ASAP7 PDK at 1.35 GHz (740.7 ps). Nine identical ray-casting tiles, in three
columns of three (TILE_ROWS = 3), sample, classify and composite packets of
eight rays. A strip on the south edge holds the brick cache of eight
256x128 SRAMs, the two region-table SRAMs, the ray scheduler, the AXI4 read
master, the AXI4-Stream pixel output and the AXI4-Lite registers. The tile
(vre_tile) is hardened once and placed nine times in the top (vre_top).

<img src="runs/vre_top.png" width="240" alt="Layout of vre_top: the nine tiles in three columns over the strip of ten SRAMs and the port units on the south edge">

*Top run 14 as the clean sign-off runs at commits eec4679 and c23fc0c built it: tiles,
SRAMs, placement regions and logic density, drawn from the DEF with no
wiring (`make picture-top`).*

## Targets

The table compares every target of the requirements and every exit
criterion with its measured figure, each with the run and commit
that gave it. "Release run" is the release run of release 1.0 at commit
1e73cda (below), the last design signed off at both levels. Figures marked
*est.* rest on the SRAM's typical-only timing view or its stated power,
and are estimates. The figures of the current design, commit eec4679,
follow the table.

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

The design of commit eec4679 (top run 14, tile run 3 rebuilt) was
measured by two clean sign-off runs: the run at eec4679 and the run at
c23fc0c, a later commit with the same RTL, testbench, constraints and flow
(run records in runs/). The figures below come from the whole sign-off
runs at c23fc0c unless the source column says otherwise; the two runs
agree in every figure that both measured.

| Target | Limit | Tile | Top | Source | Verdict |
|---|---|---|---|---|---|
| Setup, slow corner (typical, fast) | 0 ps | +18.7 ps | +23.5 ps (+140.0, +187.5 ps) *est.* | slack item | pass |
| Hold, fast corner (slow) | 0 ps | +6.1 ps | +1.1 ps (+15.8 ps) *est.* | slack item | pass |
| Scan shift, setup and hold | 0 ps | +9,278.0, +6.1 ps | +4,251.2, +1.1 ps | slack item | pass |
| Port outputs, setup at the slow corner | 0 ps | | +134.9 ps | slack item | pass |
| Reset port to valid port, slow corner | 0 ps | | +211.5 ps (m_axis_tvalid) to +486.0 ps (s_axil_rvalid) | slack item, clean run at eec4679 | pass |
| Port registers from their mean arrival, slow corner (sign-off limit 37.0 ps) | 30 ps | 13.3 ps | 15.5 ps (clk), 15.6 ps (lite_clk) | clocks item | pass |
| Flat setup and hold, func, slow and fast | 0 ps | | setup +14.7, +184.1 ps, hold +18.7, +5.1 ps *est.* | project flat check | pass |
| Flat setup and hold, shift, slow and fast | 0 ps | | setup +4,228.9, +4,388.4 ps, hold +18.7, +5.1 ps *est.* | project flat check | pass |
| Insertion delay and skew, slow, typical, fast | 650 ps, 120 ps | 232.5, 171.6, 136.7 ps; 32.3, 26.0, 24.2 ps | 578.5, 433.2, 349.9 ps; 95.1, 75.5, 66.8 ps | project clock check | pass |
| Hold buffers, SLVT share | under 7%, at most 32% | 1.91%, 11.24% | 5.59%, 7.23% | project cell check | pass |
| Static IR drop, VDD and VSS | tile 0.6%, top 2.4% | 0.16%, 0.19% *est.* | 1.13%, 1.38% *est.* | ir item | pass |
| Sustained workload | at least 0.5 | | 0.5178 (15,243 cycles) | bench item | pass |
| Issue slots, scan chains, four-state reset | every slot, every chain, no unknown | 8 of 8 chains | 100% of slots, 32 of 32 chains | project checks | pass |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 99.88% (836 of 837) | coverage item | pass |
| Mutants caught | 26 of 30 | 27 of 30 (18 of 20 control) | 26 of 30 (16 of 20 control) | mutants item | pass |
| DRC on the drawn windows, routing | 0 | 0, 0 | 0 on 314 windows, 0 opens, shorts or violations | drc and routing items | pass |
| Testbench runtime, all twelve runs | 40 s | 47.3 s (clean run at eec4679) | 45.9 s (clean run at eec4679) | bench item; signoff/pending row bench_seconds | miss |
| Hand-off views from one clean sign-off run | one run | 12 views, 11 read-back checks pass | 12 views, 11 read-back checks pass | make handoff on the run's build | pass |
| SIGNOFF PASS at each level | PASS | SIGNOFF PASS (27 items) | SIGNOFF FAIL: levels failed, every other item passed | whole runs at c23fc0c; a release run to judge the top again | open |

Cell counts at synthesis in release 1.0 are 27,568 a tile and 117,573 at
the top (as the sign-off command counts them), 365,704 with nine tiles, against the planned
320,000; TILE_ROWS stays 3.

## Sign-off

Commit eec4679 is the current design. It mends two faults of the top's
RTL in release 1.0: FRAME_CYCLES read as a live count while a frame ran
and was cleared by the next start, and the AXI valid outputs
(m_axi_arvalid, m_axis_tvalid, s_axil_bvalid, s_axil_rvalid) stayed high
for two or three edges after their reset port fell. The tile is
unchanged. Commit c23fc0c and the commits after it change documents, run
records and runs/signoff.csv only.

The tile is signed off: fresh clones of eec4679 and of c23fc0c, each on
an empty build, read

    SIGNOFF PASS vre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

(the run at c23fc0c; the one at eec4679 had no lock folder beside it and
passed 26), with every figure equal to release 1.0's but the bench's wall
time.

The top is not signed off yet. Its whole run in the clean run at c23fc0c
read

    SIGNOFF FAIL vre_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every item but levels passed, among them slack, clocks, power, IR,
mutants, coverage, gatesim, equivalence, routing and DRC (314 windows).
Levels failed because that run started the top before the tile's own
whole run existed: the sign-off command looks for the tile's run once,
at the top's power item, and keeps the answer, so the tile's run made
beside the top came too late, and the power item counted the tiles by
their Liberty views only (139.4 mW). `make signoff` and `make release`
run the tile first and do not meet this. runs/signoff.csv holds the top
run 14 figures of that whole run, with the power figure of the power
item run alone on the same build after the tile's run
(242.0 mW); the run record in runs/ gives the lines, figures, project
checks (53 of 53 pass) and views (22 read-back checks pass).

Release 1.0 is commit 1e73cda, signed off on 2026-12-26 by its release
run (record in runs/). It carries the two faults above, so it should not
be integrated. No release has been cut from the current design yet:
`make release` at this commit or later cuts the next, and its top run
also gives the top's sign-off (about 4 hours on the machine of these
runs, alone).

Closed: the specification and review table, the reference model, the full
RTL at its planned size, the testbench (twelve runs) with a directed frame
for top mutant 4 and checks of FRAME_CYCLES and of the valid outputs in
reset, the issue-slot check of one sample per cycle while the brick is
resident, the tile and the top to GDS through scan and the ECO stage,
designed clock trees, flat timing at both corners in both modes, the
clock check at three corners, the layout pictures, the hand-off views and
integration notes, release 1.0 from one clean run, and CI's proof that
the top's ECO netlist equals the RTL.

Open: the top's sign-off of the current design (its whole run at c23fc0c
failed levels only, above), so the current design is signed off at the
tile only, and no release has been cut from it. signoff/pending holds one
row, bench_seconds, for the testbench's wall time over 40 s on this
machine. The top's levels item, which failed at c23fc0c only through the
order of the runs, is judged again by the next whole run of the top, which
starts after the tile's. The known limits are listed in the integration notes
(section 9); the main ones are these.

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
- Mutants 15 and 24 of the top move only the time of an event that the
  specification does not bound, and 1 and 10 change no output; section
  12.6 of the specification gives each reason.
- The twelve testbench runs took 45 to 49 s in the simulator on the
  machine of this run, over the 40 s that the specification gives. The
  testbench of release 1.0, on the mended RTL and the same machine, took
  45.2 and 47.0 s, against 32.1 s on the machine of the release run, so
  the machine and not the new checks sets the figure.
- A frame's end test does not see a brick request still on a return
  chain; the margin that keeps it safe in every run is not enforced by
  the RTL (integration notes, section 9). This was found by reading the
  RTL.
- The top's whole sign-off run needs up to about 44 GB of memory in all
  and must run alone beside at most small jobs; the sign-off process
  itself holds 22 to 33 GB. On the machine of the runs at eec4679 and
  c23fc0c it takes about 3 hours 15 minutes, the last 2 hours of it DRC
  on 314 windows, and it must start after the tile's whole run on the
  same build has ended.
- Design review findings C3 to C6 (minor: a termination frame with a high
  threshold, and three throughput refinements that the workload run
  measures only as throughput) stay open, and C2 has no directed run at
  every cycle offset; the review table in doc/ gives each.
- The descriptor-wait check of design review finding R10 (specification,
  section 12.5) fails on the RTL: in frame 0 of the workload run a free
  tile waits behind ray setup for 1,837 tile cycles, against the
  specification's section 4.3, because the descriptor queue counts the
  entries still in the dividers among its four. A trial copy with a queue
  of eight passed the check and gave 0.5331 samples per tile per cycle.
  The check is a project check of `make checks`, so `make signoff` and
  `make release` fail on it from this commit on; signoff/pending lists
  it as descriptor_wait.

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
2 hours 45 minutes on eight threads for release 1.0. A release run compares its
figures with runs/signoff.csv and does not write it: after a change that
moves them, `make signoff SIGNOFF_FLAGS=--record` records them anew.

The build needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3 with
NumPy, GNU time, and the four tools named in tools/. Make build/ a link to a scratch folder
first. Each stage keeps a digest of its inputs and reruns
only when their content changes.
