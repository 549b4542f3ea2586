Run run15: useful skew on run8's tree
=====================================

Run run15 is the flow of branch ``skew-on-run8`` (commit 4d1fe6a: main's
flow with the useful-skew stage of branch ``useful-skew`` in up to three
passes, without the leaf copies and without the slew repair under margin)
from run8's tree stage on, in a separate checkout whose build folder took
main's build folder up to the tree stage (the stamps found them up to
date). ``ROUTE_ALLOW_OVERFLOW=1 make route_global`` on ``FLOW_CPUS`` 0 to 14
ran the global-route stage alone. In the next session, on the same build
folder, ``ROUTE_ALLOW_OVERFLOW=1 make final`` on ``FLOW_CPUS`` 0 to 11 (12
threads) routed it in detail, and ``make signoff-base
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on cores 9 to 14 signed off the
base (the rows of ``runs/signoff.csv``). Main took the branch's flow at the
merge that carries this record, so its flow now rebuilds run15.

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
no longer among them. Run8's routed sign-off read 2.0 ns worse than its global route (-3.243 ns).

Detailed routing
----------------

Violations by round: 112,961, 70,506, 63,729, 21,223, 11,566, 8,048, 6,236,
5,236, 3,988, 2,873, 1,397 and 799 (run8: 1,022 after the same rounds), in
63 minutes on 12 threads. The route repair stage's extraction read setup
-1.642 ns (run8: -2.637 ns), hold +0.002 ns, 603 slew and 13 capacitance
violations, and passed the database through, since the route is not clean.

Sign-off of the base
--------------------

SIGNOFF OPEN with 22 checks passed and the same seven open as run8
(routing, antenna, DRC, LVS, slack, clocks, electrical):

=============================================== ============== ==============
Figure (sign-off)                               run8           run15
=============================================== ============== ==============
Setup at ss, ``func``                           -3.243 ns      -2.282 ns
Endpoints missing setup                         413            425
Setup at tt and ff                              +1.83 ns,      +1.835 ns,
                                                +2.81 ns       +2.808 ns
Hold, worst corner                              +0.035 ns (ff) +0.039 ns (ff)
``rst_n`` recovery in ``func``                  -0.075 ns      -0.080 ns
Clock-pin slew at tt                            716 ps, 1,582  724 ps, 1,603
                                                pins           pins
Port-register spread, shift (ss)                1.723 ns       1.731 ns
Pins over slew / capacitance at ss              906 / 9        890 / 9
Router violations (sign-off's count)            970            755
Antenna nets                                    1,582          1,566
DRC results                                     156            143
LVS shorts                                      104            79
Power on the workload                           118.67 mW      118.75 mW
Static IR drop (VDD)                            0.534%         0.534%
Wire length                                     8.655 m        8.654 m
=============================================== ============== ==============

The worst path is run8's again, ``candidate_kind[29]`` to
``u_select.candidate_index[22]``, now 0.96 ns shorter of its target: the
register that it ends in sits in the running minimum's loop, and the skew
gave the registers that it feeds, and so itself, room. Of the 755 router
violations, 413 lie at the EM0/EM1 pair-channel mouth (x 660 to 860 um, y
500 to 860 um), 93 in the second box (x 1,300 to 1,500 um, y 500 to
660 um) and 98 in the lane channel's south mouth (x 1,900 to 2,020 um, y 20
to 180 um). The picture of the final database is ``runs/run15.png``.

The routed figure is still 2.3 ns under the global route's. On run8's
database sign-off's extraction gave the nets of the worst path 26 to 56%
more capacitance than the global-route estimate (``wire14232``: 0.353 pF
against 0.272 pF; ``wire554``: 0.145 against 0.093 pF), and over the
20,896 signal nets of 100 um or more sign-off's ss extraction reads 1.253
times their routed length on each layer times the kit's layer capacitance
(``scripts/cap_fit.py``). Run run16 (branch ``cap-scale``) scales the
estimate's layer capacitances by that ratio.
