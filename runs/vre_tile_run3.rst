Tile runs 2 and 3
=================

Tile run 2 took the five-slot RTL of commit 198c475 through the flow
unchanged. The tile grew from 19,120 to 26,971 synthesized cells, so the
floorplan scripts sized the die to 92.4 um square to keep 68% at the start.
It placed at -18.9 ps and finished at +1.8 ps setup, short of the 10 ps kept
for sign-off.

The latest paths after placement were the compositor's 12 x 12 colour and
weight products (-18.9 and -8.8 ps), the rear-corner compare chain of the
request logic over eight rays (-18.4 ps), and the three lerp levels of the
sampler, each a 9-bit subtraction ahead of its product (-15.9 to -10.0 ps).
The fix was in the RTL (commit b3507ac). A lerp is summed as
low x (255 - f) + low + high x f + 128, which floors to the same value with
no subtraction ahead of the products (all 2^24 inputs compared). Each
compositor product is split into two 12 x 6 products a stage ahead of their
sum, inside the 8-cycle loop of a ray. The minimum over the rays is a
two-cycle tree, and the step signs and the pixel pick's idle flags are
registered.

Tile run 3 is that RTL. The table compares the two runs, from the flow's
own reports at the slow corner (setup) and the fast corner (hold).

=========  =========  =========  =========  ========  =========
Run        Placed     Final      Hold       Cells     Figure
=========  =========  =========  =========  ========  =========
tile 2     -18.9 ps   +1.8 ps    n/a        26,971    0.524
tile 3     -5.2 ps    +14.7 ps   +6.2 ps    27,568    0.5246
=========  =========  =========  =========  ========  =========

The whole sign-off run on tile run 3 passed 23 checks, among them slack
(+18.7 ps setup, +6.1 ps hold), clocks, electrical, routing, drc, lvs,
power and ir (0.19% against 0.6%), and failed four. Structure found the top
bit of bus_out_mask constant, as the shift at each hop makes it, and the
configuration now allows it. The netlist simulations stopped at the first
edge from a random start on a ray scheduler assertion that judged before
reset, which the top RTL now holds off until a reset has arrived. Mutants
caught 23 of 30 against 26, with survivors that change request order,
leaps and packet ends. The run table of sign-off had no row for the tile.
The same layout was rebuilt from the merged commit a789bdd with identical
figures (+14.731 ps setup, +6.249 ps hold).

The build folder of that run was lost with its machine, so the sign-off
command ran whole on tile run 3 again (rebuilt from commit 7aa4f6f with the
same figures), for the top's levels check. It read SIGNOFF OPEN: 25 items
passed, drc on 36 of the die's 100 windows and ir (1.3 mV, 0.19%) among
them, with mutants open on the testbench of that commit (23 of 30).

::

    SIGNOFF OPEN vre_tile (not signed off): 25 passed; open: mutants

The top's RTL changed at commits aa71e0e and 54da3c1, and the tile's
testbench runs through the top, so the command ran whole on tile run 3
once more. On commit 94bb01f gatesim failed in all twelve runs from one
random start: the new reset register of each unit can start the
simulation with a one-cycle reset pulse, which armed the ray scheduler's
packet check while the tiles still held random return items. Commit
3e690bf arms that check only after twelve cycles of reset, and the whole
run on it read SIGNOFF OPEN: 26 items passed, gatesim (24 of 24) among
them, with mutants open (25 of 30, the same survivors 2, 5, 9, 12 and 19).

::

    PASS  gatesim      24 of 24 items passed, 929 s
    OPEN  mutants      1 of 2 items passed, 966 s
    SIGNOFF OPEN vre_tile (not signed off): 26 passed; open: mutants

The testbench of commit 1693152 adds a check of leap timing from the leap
table of the specification, which catches mutants 2 and 12. The command
ran whole on tile run 3 at that commit and read SIGNOFF PASS, with 27
items passed, mutants at 27 of 30 (bar 26) and 18 of 20 in control logic,
and the twelve runs taking 35.7 s beside other runs. The layout is the one
of commit 7aa4f6f.

::

    PASS  mutants      2 of 2 items passed, 1015 s
    PASS  ir           2 of 2 items passed, 1275 s
    SIGNOFF PASS vre_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

