Runs
====

The table lists the layout runs that decided something. Figures are the
flow's own, at the slow corner for setup and the fast corner for hold.
Overflow is that of global routing after its last repair, DRC the
detailed router's count, and area the standard cells' area at the last
stage reached. Runs 3 to 7 of the top used the first tile's views
(83.9 x 83.7 um); top run 8 uses the five-slot tile of tile run 3.

=========  ======  =========  =========  ========  =======  ========  =====  ===========  ==========
Run        Level   Stage      WNS (ps)   TNS (ns)  Hold     Overflow  DRC    Area (um2)   Commit
=========  ======  =========  =========  ========  =======  ========  =====  ===========  ==========
tile 1     tile    GDS        +12.2      0         +2.7     0         0      4,220        9bfd24d
tile 2     tile    GDS        +1.8       0         n/a      n/a       0      n/a          198c475
tile 3     tile    GDS        +14.7      0         +6.2     0         0      5,998        a789bdd
top 1      top     placement  -230.0     -153.7    n/a      n/a       n/a    n/a          fbec0b6
top 2      top     GDS        -24.1      -1.0      +3.1     349       0      n/a          not kept
top 4      top     GDS        +21.9      0         +7.5     894       0      n/a          not kept
top 5      top     GDS        +17.5      0         +7.4     107       0      n/a          not kept
top 6      top     GDS        +18.9      0         +5.9     2,197     0      n/a          not kept
top 7      top     GDS        +31.8      0         +7.8     3,626     0      n/a          not kept
top 8      top     GDS        +17.9      0         +7.7     106       0      22,378       1a1a9ee
top 9      top     ECO        +17.9      0         +7.7     106       0      22,378       dafd014
top 10     top     ECO        +18.7      0         +7.9     151       0      22,300       5ea8b43
top 11     top     ECO        +6.1       0         +5.7     500       0      22,958       fd342ab
top 12     top     ECO        +14.0      0         +11.0    650       0      24,696       cc4d34a
top 13     top     ECO        +20.0      0         +10.4    868       0      24,557       274a44a
clean      both    sign-off   +20.0      0         +10.4    868       0      24,557       e004b76
rel 1.0    both    sign-off   +20.0      0         +10.4    868       0      24,557       1e73cda
top 14     top     ECO        +18.5      0         +6.4     538       0      24,439       eec4679
rel 1.1    both    sign-off   +18.5      0         +6.4     538       0      24,439       8523ae8
top 15     top     ECO        +5.3       0         +5.4     453       0      26,096       949fac2
clean      both    sign-off   +5.3       0         +5.4     453       0      26,096       949fac2
=========  ======  =========  =========  ========  =======  ========  =====  ===========  ==========

Tile run 1 took the three-slot tile from RTL to GDS on its designed
floorplan (75.7 x 75.6 um). Tile runs 2 and 3 took the five-slot RTL, and
their record is that of tile run 3. Tile run 3 was rebuilt from commits
a789bdd and b5f0fb6 with identical figures; the whole sign-off run on it
passed every check but mutants.

Top run 1 was synthesized from a working tree that held uncommitted brick
path changes, so it does not rebuild exactly from a commit. It placed the
top at -230 ps, with the read master's fill-buffer enables as the worst
path. The RTL fixes that followed took placement to -118 ps (commit
86625bf), and a second round that made placement worse (-226 ps) was not
taken.

Top runs 2 to 7 ran while the top's flow was being written, and the commit
of each was not kept. Each run record names the change that it tested.
Top run 2 was the first routed top, with per-tile clock trunks and the
SRAM clocks joined early. The runs from 4 to 7 have records of their own
(records of top runs 5 to 7): crosstalk buffering turned off,
scan stitching and reordering repaired, and test_mode given a buffered
tree.

Top run 8 is the integration run on the five-slot tile (die 317.1 x
480.3 um). It placed at -108.1 ps, met timing from the clock tree on
(+5.7 ps after the tree, +18.6 ps after global routing) and routed with no
violation. Its sign-off results are in the record of top run 8. It was rebuilt
from commit dafd014 with identical figures, and the sign-off command ran
whole on that layout: 26 items passed (drc on 314 of 1,568 windows
among them), clocks failed on the skew of the port registers, levels
failed because no tile run stood on this machine, and mutants stayed open.

Top run 9 is run 8 through the new ECO stage, which mends flat timing by
threshold swaps (record of top run 9). Top run 10 builds the tree with a
20 ps skew limit, for the port registers, and takes the ECO onto it
(record of top run 10). The flow's final report reads the same slack before
and after the swaps, which shorten paths that its own session reads as
met.

Top run 11 takes the top's RTL change for its longest placed paths (read
master, scheduler, region check and stream output) and two placement
regions that hold the port units south of the SRAM row
(record of top run 11). It placed at -104.9 ps, over the aim of about -37 ps,
now on the reset tree into the read master's region and the brick cache's
loop through the prefetch unit. The sign-off command's
items ran on it in parts, after the machine's memory stopped a whole run,
and the results are gathered in its record.

Top run 12 takes a second RTL change for placed timing (commit 54da3c1): a
core reset register for each unit, copies of the tag store's decision for
each lookup stage, side-by-side victim searches, registered slot records
and fill notices at the assembler, and an idle load of the streamers'
message registers (record of top run 12). It placed at -67.3 ps (TNS
-2.7 ns), still over the aim of about -37 ps, and its flow's hold margin
is 15 ps, after the first routing with 6 ps left flat hold at -5.6 ps.
Flop skew reads 130.5 ps, over the limit of 120 ps.
The sign-off command passed 23 items of run 12 in a whole run that the
machine's memory limit stopped, and failed clocks on port skew (40.8 ps
against 37.0 ps); the other items ran in parts, and its record gathers
the results.

Top run 13 takes the RTL of commit 3f4400a, whose read data registers load
in every cycle without a clock gate and which fixes the placed paths that
run 12 and three trials after it showed, and the flow of commit 274a44a,
which balances the tile clock pins on the global routes
(record of top run 13). It placed at -38.2 ps (TNS -0.32 ns), 5.2% of the
period against the aim of about 5%, and the project's checks all pass:
insertion delay 587.5 ps, flop skew 95.5 ps, flat setup +14.7 ps and hold
+5.4 ps with no ECO swap. The sign-off command ran whole on it at commit
a97a99e, whose testbench catches 26 of 30 mutants of the top, and passed
28 items; it failed levels, because the tile's whole run on record
predates the top's RTL change, which the tile's bench runs through.

The clean sign-off run cloned commit e004b76 afresh and ran ``make
signoff`` on an empty build folder (record of the clean sign-off run). It rebuilt tile
run 3 and top run 13 byte for byte, and the tile read SIGNOFF PASS. The
top's first whole run was stopped by the machine's out-of-memory killer
while other jobs ran beside it, and the top's sign-off command was run
again alone on the same checkout and build; its verdict is given in the
record. Every project check passed.

Release 1.0 is commit 1e73cda. A fresh clone of it ran ``make release``
on an empty build folder (record of the release 1.0 run): ``make signoff``
with the sign-off command's release bars, ``make handoff`` and the list of
views. It rebuilt tile run 3 and top run 13 byte for byte, both levels
read SIGNOFF PASS with the record item comparing every main figure with
the clean run's, every project check passed, and the 22 read-back checks
of the views passed.

Top run 14 lays out the RTL of commit eec4679, which mends two faults of
release 1.0 in the top: FRAME_CYCLES read as a live count while a frame
ran, and the AXI valid outputs stayed high for two or three edges after
their reset port fell. The flow and its settings are those of top run 13,
on tile run 3, rebuilt from the tile's unchanged RTL: every sign-off
figure of the tile equals the release run's, and its hand-off views
equal release 1.0's byte for byte but for the GDS date stamps. The ECO stage gave 11 cells their faster twins, and global
routing leaves 510 tracks of overflow after repair, closed by the detailed
router with no violation. The clean sign-off run at commit eec4679
(record of that run) built it from a fresh clone.

The clean sign-off run at commit c23fc0c, whose design is that of
eec4679, rebuilt tile run 3 and top run 14 (the same final netlists and
views but the GDS date stamps) and made the top's whole run first, with
the tile's whole run beside it later (record of the clean sign-off run at
c23fc0c). The tile read SIGNOFF PASS. The top passed every item but
levels, which failed because the sign-off command had looked for the
tile's own run before that run existed; the next whole run of the top
must start after the tile's has ended. runs/signoff.csv took the top's
figures of top run 14 from that run, and its power figure from the power
item run alone after the tile's run.

Release 1.1 is commit 8523ae8, whose design is that of eec4679. A fresh
clone of it ran ``make release`` on an empty build folder (record of the
release 1.1 run). It rebuilt tile run 3 and top run 14 with the same
netlists, DEFs and views as the clean sign-off run at c23fc0c, both levels
read SIGNOFF PASS under the release bars with the record item comparing
every main figure with runs/signoff.csv, levels passed on the tile's run
of the same build, every project check passed, and the 22 read-back
checks of the views passed.

The descriptor-wait check of design review finding R10, added at commit
ec10f07, fails on the RTL of release 1.1 with 1,837 tile cycles in which a
free tile waits behind ray setup (record of the descriptor-wait check).
A trial copy with a descriptor queue of eight passed it and laid out with
the same setup slack, but was not signed off.

Top run 15 lays out the descriptor queue of one entry for every tile
(commit c350e28) with the flow of release 1.1 and tile run 3. The clean
sign-off run at commit 949fac2 built both levels from a fresh clone with
``--record`` (record of the clean sign-off run at 949fac2): the tile read
SIGNOFF PASS, and the top passed every item but its outline goal, since
the strip, sized for the top's cells at 55% utilization, grew the die to
156,871 um2 against 155,000. runs/signoff.csv took that run's figures.
