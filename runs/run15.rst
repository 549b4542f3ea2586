Run run15, global route: useful skew on run8's tree (not routed)
================================================================

Run run15 is the flow of branch ``skew-on-run8`` (commit 4d1fe6a: main's
flow with the useful-skew stage of branch ``useful-skew`` in up to three
passes, without the leaf copies and without the slew repair under margin)
from run8's tree stage on, in a separate checkout whose build folder took
main's build folder up to the tree stage (the stamps found them up to
date). ``ROUTE_ALLOW_OVERFLOW=1 make route_global`` on ``FLOW_CPUS`` 0 to 14
ran the global-route stage alone; detailed routing and sign-off were not
run in this session.

The first pass measured one clkdlybuf4s15_2 at 0.373 ns and moved six
select registers onto four chains with ten cells, the second moved one more
with one cell, and the third found none to move.

=============================================== ============== ==============
Figure (global route, flow's estimate at ss)    run8           run15
=============================================== ============== ==============
Overflow                                        129 in 32      129 in 32
                                                gcells         gcells
Wire length                                     10.07 m        10.07 m
Setup before repair                             -3.710 ns      -3.710 ns
Setup after repair (and skew)                   -1.252 ns      -0.500 ns
Total negative slack after repair               -9.675 ns      -3.681 ns
Hold after repair                               +0.100 ns      +0.100 ns
Cell area (the report's design area, with       2,912,401 um2  2,912,545 um2
the macros)
Stage time                                      28 min         19 min
=============================================== ============== ==============

The worst paths now run from ``u_select.transfer_q`` to SP0's address pins
(-0.500 ns) and to ``u_select.candidate_index[22]`` (-0.418 ns), then from
the band table's lookup register into the intake (-0.319 ns); run8's
``candidate_kind[29]`` to ``u_select.candidate_index[22]`` (-1.252 ns) is
no longer among them. Run8's routed sign-off read 2.0 ns worse than its
global route (-3.243 ns), so the routed figure of this run is not known
until it is routed; its build folder on this machine holds the global
route for the next session.
