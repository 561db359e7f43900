Clean sign-off run at commit e004b76
====================================

Commit e004b76 was cloned afresh, build/ was made a link to an empty
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran at its default of
eight threads from 01:20 UTC. It synthesized and laid out both levels from
the RTL, ran the sign-off command whole on the tile and then on the top,
and then every project check.

1 Layouts
=========

The rebuilt layouts are those of tile run 3 and top run 13, byte for byte:
the tile's synthesized netlist, final DEF and slow Liberty view, and the
top's synthesized netlist and its placed, routed and ECO DEFs equal the
files of those runs. Every layout figure of the two run records therefore
holds for this run. The ECO stage chose no swap, as in top run 13.
The pictures below (``make picture-top``, ``make picture-tile``) are of
this layout: blocks, placement regions and logic density, with no wiring.

.. image:: vre_top.png

.. image:: vre_tile.png

The wall time of each step and the peak memory of its largest process are
listed below, from the run's times.txt.

======================================  ===========  ===========
Step                                    Wall time    Peak memory
======================================  ===========  ===========
tile, RTL to GDS and views              79 s         1.1 GB
top, RTL to GDS and the ECO stage       309 s        3.5 GB
tile sign-off, whole                    1,070 s      9.6 GB
top sign-off, whole (first, stopped)    2,775 s      25.4 GB
top sign-off, whole (second)            8,273 s      35.0 GB
project checks                          189 s        3.5 GB
======================================  ===========  ===========

The first whole run of the top was stopped after 46 minutes by the
machine's out-of-memory killer, at 25.4 GB, while two testbench jobs ran
beside it. Its items up to then had passed (lock, size, structure, design,
equiv, placement, lvs, crossings, parasitics, electrical, slack, corners,
bench). The top's sign-off command was then run again alone on the same
checkout and build, with the command line of ``make signoff``, and its
verdict below is that of the second run. The project checks of
``make signoff`` had already run on the same build.

2 Sign-off lines
================

The tile read SIGNOFF PASS. Its lines are given below without the notes.

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  equiv        5 of 5 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  bench        15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    N/A   frozen, rebuilt, macros, antenna, levels, faults, record
    SIGNOFF PASS vre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top read SIGNOFF PASS, with levels met by the tile's run of the same
commit and both goals (throughput and outline) met.

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     4 of 4 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   frozen, rebuilt, antenna, faults, record
    SIGNOFF PASS vre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Record is not applicable at either level because the run wrote its figures
to runs/signoff.csv (--record) rather than comparing them.

3 Worst paths
=============

Sign-off's slack item times each level on its own, the top with the tile's
Liberty views, at the slow (SS), typical (TT) and fast (FF) corners in both
modes. Its worst slack is listed below in ps.

=======  ======  ============  ===========  ============  ===========
Mode     Corner  Tile setup    Tile hold    Top setup     Top hold
=======  ======  ============  ===========  ============  ===========
func     SS      +18.7         +23.2        +15.1         +25.8
func     TT      +139.9        +14.1        +130.5        +16.1
func     FF      +185.0        +6.1         +191.2        +10.3
shift    SS      +9,278.0      +23.2        +4,301.9      +25.8
shift    TT      +9,399.2      +14.1        +4,398.5      +16.1
shift    FF      +9,444.3      +6.1         +4,447.4      +10.3
=======  ======  ============  ===========  ============  ===========

The project's flat check reads the top with each tile's own netlist and
parasitics, one corner and mode to a session. Each session's worst path,
and its worst path across a tile edge, are listed below.

::

    setup slow func   +14.7   g_column[1].g_row[2].u_tile/u_sampler.corner_fraction[7] -> .../u_sampler.x_voxel[7]/D
          across edge +76.0   g_column[1].u_streamer.bus_data[113] -> g_column[1].g_row[0].u_tile/u_bus.bus_data[113]/D
    hold  slow func   +19.5   u_brick_path.u_prefetch.neighbour_brick[0][7] -> u_brick_path.u_prefetch.job_brick[7]/D
          across edge +81.5   g_column[0].g_row[0].u_tile/u_bus.ret_out_pix_data[12] -> g_column[0].u_collector.pix_data[12]/D
    setup fast func   +192.5  lite_clk_en -> u_lite_clock_gate.u_icg/ENA
          across edge +375.5  g_column[1].u_streamer.bus_stop -> g_column[1].g_row[0].u_tile/u_bus.bus_stop/D
    hold  fast func   +5.4    u_ray_scheduler.v_axis[2][24] -> u_ray_scheduler.g_walk[2].next_row[25]/D
          across edge +28.7   g_column[2].g_row[0].u_tile/u_bus.ret_out_req_brick[5] -> g_column[2].u_collector.req_brick[5]/D
    setup slow shift  +4251.5 g_column[1].g_row[2].u_tile/u_requests.candidate_key[47] -> scan_out[15]
    hold  slow shift  +19.5   u_brick_path.u_prefetch.neighbour_brick[0][7] -> u_brick_path.u_prefetch.job_brick[7]/D
          across edge +81.5   as in func
    setup fast shift  +4435.1 g_column[1].g_row[2].u_tile/u_requests.candidate_key[47] -> scan_out[15]
    hold  fast shift  +6.2    g_column[2].g_row[0].u_tile/u_bricks.image[4115] -> .../u_bricks.image[4131]/SI
          across edge +28.7   as in func

In shift mode the worst setup path leaves the block at a scan output, so
it is also the worst across a tile edge. The shift hold across a tile edge
is met with 28.7 ps at the fast corner.

4 Project checks
================

Every project check of ``make signoff`` passed, 32 results in all, and the
floorplan checks of both levels passed.

::

    CHECK vre_tile.equivalence_synth 0 0 PASS
    CHECK vre_tile.equivalence_final 0 0 PASS
    CHECK vre_tile.clock_latency 232.5 650 PASS
    CHECK vre_tile.clock_skew 32.3 120 PASS
    CHECK vre_tile.hold_buffer_area 1.91 7.0 PASS
    CHECK vre_tile.slvt_share 11.24 32.0 PASS
    CHECK vre_tile.scan_shift 8 8 PASS
    CHECK vre_tile.xreset 0 0 PASS
    CHECK vre_top.equivalence_synth 0 0 PASS
    CHECK vre_top.equivalence_final 0 0 PASS
    CHECK vre_top.clock_latency 587.5 650 PASS
    CHECK vre_top.clock_skew 95.5 120 PASS
    CHECK vre_top.flat_setup_wns_slow_func 14.7 0 PASS
    CHECK vre_top.flat_hold_wns_fast_func 5.4 0 PASS
    CHECK vre_top.flat_hold_wns_fast_shift 6.2 0 PASS
    CHECK vre_top.hold_buffer_area 5.82 7.0 PASS
    CHECK vre_top.slvt_share 7.36 32.0 PASS
    CHECK vre_top.scan_shift 32 32 PASS
    CHECK vre_top.xreset 0 0 PASS

The clock check at the typical and fast corners was added after this
commit (commit be9c8c2) and was run on this run's build afterwards:
insertion 430.1 ps and skew 59.1 ps at the typical corner, 340.7 ps and
46.6 ps at the fast corner for the top, and 171.6 ps and 26.0 ps, 136.7 ps
and 24.2 ps for the tile, all within 650 ps and 120 ps.

5 Against top run 13
====================

The figures below compare this run with the whole sign-off runs of top
run 13 at commit a97a99e and of the tile at commit 2cb2d1d. The layouts are
the same, so the layout figures agree. The testbench gained the first frame
of the sizes run at commit 843b2c4.

==============================  =================  =================
Figure                          Before             This run
==============================  =================  =================
top verdict                     FAIL (levels)      PASS
tile verdict                    PASS               PASS
top setup, SS func              +15.1 ps           +15.1 ps
top hold, FF func               +10.3 ps           +10.3 ps
top mutants, all and control    26, 16 of 30, 20   26, 16 of 30, 20
tile mutants, all and control   27, 18 of 30, 20   27, 18 of 30, 20
top coverage, lines, branches   100%, 99.9%        100%, 99.9%
bench, top                      33.9 s             35.1 s
bench, tile                     33.0 s             32.0 s
power                           243.6 mW           243.6 mW
IR drop, VDD and VSS            1.02%, 1.70%       1.02%, 1.70%
==============================  =================  =================

6 What did not run
==================

The faults item has no project fault listed, and rebuilt names no committed
view, so both are not applicable. The antenna item does not apply to the
kit. DRC ran on the windows that the sign-off command chooses, not on the
whole die. Power and IR drop rest on the SRAM's typical view and stated
power, and paths through the SRAM on its typical timing view, so those
figures are estimates. The hand-off views were not part of ``make signoff``. ``make handoff`` was run afterwards on the same checkout and build, and its 22 read-back checks (11 a level) passed. An earlier version of this record said 44, counting each result line twice, as the target prints it when it runs and again in its summary.
