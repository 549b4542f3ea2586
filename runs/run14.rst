Run run14: useful skew on the select's registers (not adopted)
===============================================================

Run run14 is the flow of branch ``useful-skew`` at commit b125ea6: run13's
flow (branch ``leaf-copies``, its placement and tree databases copied, so
that the stamps found them up to date) with one pass of useful skew in the
global-route stage (``flow/lib/useful_skew.tcl``, called from
``flow/lib/route_global.tcl`` after the setup repair; settings and reasons
in ``flow/mcs/route.tcl``). It was made by ``ROUTE_ALLOW_OVERFLOW=1 make
route_global`` on ``FLOW_CPUS`` 12 to 14, ``make final`` on 0 to 14 and
``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` (the base only).
The trials behind the skew are in ``runs/select-trials.rst``.

Global route
------------

The skew step measured one clkdlybuf4s15_2 at 0.373 ns on the estimate and
moved 19 of the 21 select registers that missed setup onto 10 chains with
22 delay cells (``u_select.candidate_price``, ``final_index_q`` and two of
``candidate_index``); the running minimum's loop registers kept their
leaves.

=============================================== ============== ==============
Figure                                          run13          run14
=============================================== ============== ==============
Overflow                                        119 in 25      119 in 25
                                                gcells         gcells
Global-route wire length                        10.16 m        10.16 m
Setup before repair                             -3.506 ns      -3.506 ns
Setup after repair (and skew)                   -2.198 ns      -1.841 ns
Total negative slack after repair               -28.418 ns     -15.916 ns
Hold after repair                               +0.100 ns      +0.100 ns
Stage time                                      52 min         73 min
=============================================== ============== ==============

The worst path stays ``lane_index[2]`` to ``u_select.candidate_index[22]``,
a register of the running minimum's loop, which skew cannot lift on its own.

Detailed routing and sign-off
-----------------------------

The router ended its eleven rounds at 1,477 violations (run13: 2,061),
1,041 of them again in x 600 to 1,000 um, y 400 to 800 um, at the mouth of
the EM0/EM1 pair channel (720 in the tile at x 600 to 800, y 600 to 800
um); 858 are met1 shorts. Flow extraction read setup -3.384 ns (run13:
-3.675 ns). Sign-off: SIGNOFF OPEN, 22 checks passed, the same seven open.

================================================ ============== ============== ==============
Figure (sign-off)                                run8           run13          run14
================================================ ============== ============== ==============
Setup at ss (func)                               -3.243 ns      -4.012 ns      -3.735 ns
Endpoints missing setup, their total             413            357, 224.6 ns  350, 211.2 ns
``rst_n`` recovery into its synchronizer (ss)    -0.075 ns      -0.161 ns      -0.169 ns
Hold, worst corner                               +0.035 ns (ff) -0.054 ns (tt) -0.034 ns (tt)
Clock-pin slew at tt                             716 ps, 1,582  611 ps, 47     591 ps, 56
                                                 pins over      pins over      pins over
Port-register spread, func / shift (ss)          0.409 / 1.723  0.533 / 3.039  0.528 / 3.003
                                                 ns             ns             ns
Pins over the slew limit / capacitance at ss     906 / 9        81 / 5         77 / 8
Router violations (sign-off's count)             970            1,934          1,392
Antenna nets                                     1,582          1,354          1,381
DRC results                                      156            346            209
LVS shorts                                       104            123            101
Power on the workload, IR drop (VDD)             118.67 mW,     119.21 mW,     119.31 mW,
                                                 0.534 %        0.537 %        0.538 %
Cell area                                        770,838 um2    832,450 um2    832,755 um2
================================================ ============== ============== ==============

The worst setup path runs from ``lane_index[2]`` to
``u_select.candidate_index[22]``; the hold misses are the same two
scan-data paths into the lanes as in run13 (``offer_locked`` to
``u_lane2.l1_valid_q/SCD``, -0.034 ns at tt), and the shift-mode port
spread again comes from the lane registers at the chain ends
(``u_lane0.prefetch_ok_q`` at 7.682 ns against a mean of 4.679 ns).

Result
------

Against run13, whose placement and tree it shares, the skew gained 0.28 ns
of setup at sign-off (0.36 ns on the global route) and cut the total
negative slack; the router's violations came out lower too, but they swing
between runs with the same placement (run12 624, run13 2,061, run14 1,477),
so that is not credited to the skew. The run still misses run8 in setup,
since run13's tree clocks the lane gate 0.67 ns later, and in hold, the
``rst_n`` recovery and the port spread. Main keeps run8's flow.

After this run the stage was changed to make up to three passes, each on
the slacks that the last one left, reusing the first pass's measured cell
delay (commit 879a494, not built): on run8's global route, in a scratch
session that runs the same loop, the passes added 39, 9 and 2 cells and took the worst slack from
-2.022 to -1.339 ns, where one pass reached -1.676 ns. The next routed run
is meant to put that stage on run8's tree, whose lane gate is fed through
the lane channel, rather than on run13's.
