Top run 10: clock tree skew for the port registers
==================================================

Cause
-----

The whole sign-off run on top run 8 failed one check of clocks. Registers
on port paths must reach their clock within 5% of the period (37.0 ps) of
their mean arrival, and the read master's address and data registers came
late.

::

    fail port_skew/func/SS/clk: 0.043698 ns (at most 0.037035),
         u_brick_path.u_read_master.m_axi_araddr[21]$_DFFE_PP_/CLK at 0.492,
         mean 0.4483; 23 of 638 port registers over
    fail port_skew/func/TT/clk: 0.037082 ns (at most 0.037035), ... 3 of 638 over

The tree of the top had been built with a skew limit of 40 ps, and the
tree builder reported 44.2 ps before routing. The 567 port registers of the
read master alone spread over 66 ps (456 to 522 ps in a session of the
routed top).

Fix
---

The tree is now built with a limit of 20 ps (CTS_ARGS), and came out at
24.0 ps before routing. Placement is unchanged. The ECO stage then ran on
the new layout. Flat setup missed by 58.1 ps before the ECO, on several
paths where the tree had given time before, and 40 swaps (39 for setup,
1 for hold) took it to +11.1 ps. One hold path, from the input port
m_axi_rdata[169] through its RVT input buffer to west_word[169], stays at
+1.2 ps, under the ECO's aim of 2 ps, with no cell left to slow.

=========================  ==========  ==========
Figure                     Run 9       Run 10
=========================  ==========  ==========
Tree skew before routing   44.2 ps     24.0 ps
Port registers, worst      36.6 ps     23.8 ps
Flow final setup           +17.9 ps    +18.7 ps
Flow final hold            +7.7 ps     +7.9 ps
Flat setup after ECO       +14.7 ps    +11.1 ps
Flat hold after ECO        +3.1 ps     +1.2 ps
Cells swapped              15          40
Standard cells             138,266     137,482
Insertion delay            527.6 ps    586.6 ps
Flop skew                  95.2 ps     106.2 ps
Hold buffer area           2.47%       2.23%
SLVT share                 7.26%       5.93%
=========================  ==========  ==========

The port-register figures are from a session of the project's own (the
routed top with the tile's Liberty views, registers that an input reaches
or that reach an output, clocked by clk), which reads about 7 ps less than
the sign-off command on run 8. Global routing ended with an overflow of 151
and the detailed router with no violation. The router also lists 192
shorts, which it does not count, between the top's M7 power straps and the
M7 routing blockage that keeps signal wires off each tile (as in run 8).
The blockage has no shape in the GDS, and the tile's layout has none on M7.

Sign-off
--------

The sign-off command ran on run 10's layout in parts, each with its own
output folder. The whole run takes about two and a half hours at the top,
most of it in drc, which did not fit this session.

=====================================  ========================  =========
Items                                  Result                    Run
=====================================  ========================  =========
slack, clocks                          PASS, PASS (16 of 16)     part 1
size, structure, equiv, placement,     PASS                      part 2
crossings
lvs, macros, electrical, parasitics,   PASS                      part 3
corners, power, routing, ir
sdc, exceptions, constrained           PASS                      part 3
levels                                 OPEN (the tile's run is   part 4
                                       open on mutants)
drc, gatesim                           not run on run 10         none
=====================================  ========================  =========

Slack read +24.1 ps of setup at the slow corner and +8.0 ps of hold at the
fast one. Clocks passed every check, the port registers' among them.
Static IR drop was 5.3 mV on VDD (0.76%) and 10.1 mV on VSS (1.44%), against
2.4%. Part 2 was stopped after its first five items when the machine ran
out of memory, with a continuous-integration run and another sign-off run
beside it, and its remaining items went into part 3 but gatesim. Top run 8,
with the same placement and RTL, passed drc and gatesim in its whole run.
