Runs
====

The table lists the layout runs that decided something. Figures are the
flow's own, at the slow corner for setup and the fast corner for hold.

=========  ======  =========  ==========  ========  ========  =====  ===========  ==========================
Run        Level   Stage      WNS (ps)    TNS (ns)  Hold      DRC    Area (um2)   Commit
=========  ======  =========  ==========  ========  ========  =====  ===========  ==========================
tile 1     tile    GDS        +12.2       0         +2.7      0      4,220        9bfd24d (HEAD RTL)
top 1      top     placement  -230.0      -153.7    n/a       n/a    n/a          fbec0b6
=========  ======  =========  ==========  ========  ========  =====  ===========  ==========================

Tile run 1 took the tile from RTL to GDS on its designed floorplan
(75.7 x 75.6 um, 68.0% at the start, 74.5% final). Sign-off's slack check on
the final layout read +15.8 ps setup and +3.6 ps hold; the early check
passed. Insertion delay 210 ps, skew 26 ps, hold buffers 1.7% of area, SLVT
15.9%, eight of eight chains shift.

Top run 1 was synthesized from a working tree that held uncommitted brick
path changes, so it does not rebuild exactly from a commit. It placed the top (97,896 synthesized cells, die 291.3 x 453.6 um)
on its floorplan. The worst path runs from the read master's burst record
through a decode to the enables of the 1,024-bit fill buffer, so the fix
is in the RTL: register the per-beat enables a cycle ahead. The early
sign-off check passed on the placed DEF. Clock tree and routing of the
top were not run on this netlist.
