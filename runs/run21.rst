Run run21: a further routing call on run20's routed database
============================================================

Run run21 is branch ``route-more`` (commit 67968d1): main's flow of run20
with the route-box stage changed. With box repair off (``box_repair`` 0 in
``flow/mcs/route.tcl``), the stage used to pass a routed database with
violations through unchanged. On this branch it calls the router again on
the routed wires (``route_detail_rounds`` with its eleven rounds, then the
antenna rounds if the route is clean), and keeps the best database that it
has seen: the input, or a call's result that lowered the count. Its build
folder took run20's up to the detailed route, which the stamps found up to
date, so only the route-box stage and the stages after it ran. Made by
``ROUTE_ALLOW_OVERFLOW=1 make final`` on ``FLOW_CPUS`` 0 to 7 (12 threads)
beside run20's sign-off and ECO.

Why
---

Run20's router ended its eleven rounds at 192 violations, after 2,637,
1,705 and 687 in the three rounds before, still falling and spread over the
die (57 at the EM0/EM1 mouth), where earlier runs had stopped with two thirds
in one box. Rounds of the router on its own wires take up what its last
round left, as each antenna round and each ECO's route already does.

First form: up to three calls
-----------------------------

The first form (commit 8138b39) made up to three calls while the count
fell, and kept the last database. The first call took the route from 192
to 90 violations in about 15 minutes (192, 192, 192, 179, 166, 166, 142,
139, 135, 117, 107 and 90 by round); the second started from those 90 at
180 and ended at 178, and the stage kept that worse database. That route
was not signed off.

Second form: one call, best database kept
-----------------------------------------

Commit 67968d1 makes one call and keeps the best database. Its route-box
stage took 17 minutes (16 in the router's rounds), with the same 90
violations as the first call of the first form (the router repeats exactly at
12 threads); antenna repair again waited for a clean route, and the route
repair stage passed the database through. ``make signoff-base
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on 0 to 11: SIGNOFF OPEN with 22
checks passed and the same seven open.

=============================================== ============== ==============
Figure (sign-off)                               run20          run21
=============================================== ============== ==============
Router violations (sign-off's count)            180            84 (41 met1,
                                                               30 met2, 3 met4
                                                               shorts, 10
                                                               spacing)
DRC results                                     34             10 (2 m1.2, 2
                                                               m1.7, 4 m2.2, 2
                                                               m2.7)
LVS shorts                                      33             12
Antenna nets                                    1,421          1,421
Setup at ss, ``func``                           -2.613 ns      -2.613 ns
Removal of ``rst_n`` in ``shift`` (ss)          -0.304 ns      -0.304 ns
Pins over slew / capacitance at ss              163 / 1        165 / 1
Clock-pin slew at tt                            1,098 ps       1,098 ps
Port spread, func / shift                       0.622 / 2.688  0.622 / 2.688
                                                ns             ns
Routed wire length                              8.72 m         8.72 m
Power, IR drop                                  117.23 mW,     117.23 mW,
                                                0.526%         0.526%
=============================================== ============== ==============

The call halves what the router leaves and with it the DRC results and LVS
shorts, at no cost in timing. Of the router's 90, 56 lie in x 700 to 800 um,
y 500 to 550 um, at the south end of the mouth above BT0's pin strip, and 30
in x 1,450 to 1,550 um, y 1,200 to 1,250 um, at the east end of EM1's north
face. The branch is merged, and run21 is the
latest build.

The ECO on run21's base
-----------------------

``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on run21's base
(the ECO stage on ``FLOW_CPUS`` 12 to 14, 28 minutes): SIGNOFF OPEN for
``mcs_eco`` with 23 checks passed, the frozen check and the goals
among them (124 instances added, none moved), and the held-wire check
passed (563 base nets routed again by the ECO, 124 added, every other net's
wires the base's). The ECO's first route left 350 router violations on the
510 nets that it routed (202 on run20's base), and as on run20's base the
block came out worse than its base: setup -3.577 ns (``lane_index[2]`` to
``u_select.candidate_index[22]``, 137 endpoints, 96.22 ns in all), 279 pins
over slew at ss (worst ``_55601_/A2``, 4.938 ns) and 7 over capacitance
(worst ``entry_rank[80]/Q``, 783.7 fF against 365.3 fF, a base net that the
ECO routed again), 402 router violations, 31 DRC results, 78 LVS
shorts, 1,423 antenna nets, the shift-mode removal of ``rst_n`` -0.300 ns,
clock-pin slew 1,098.5 ps and port spread 0.625 / 2.683 ns. R8: ``make eco-dout-load`` reads one seek-copy ``dout`` pin over 27.56 fF (30.44 fF at ``u_seek_table.u_copy1.u_macro/dout0[10]``), so R8 does not hold.
The ECO's incremental route on these bases is the cause of its losses; it
was not reworked in this session.
