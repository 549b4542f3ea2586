Run run16: the global-route estimate scaled to the extraction
==============================================================

Run run16 is the flow of branch ``cap-scale`` at commit 0cdecd0: run15's
flow (main's since the merge of ``skew-on-run8``) with the layer
capacitances of the global-route estimate scaled by 1.25
(``estimate_cap_scale`` in ``flow/mcs/route.tcl``, applied by
``scale_layer_caps`` in ``flow/lib/route_global.tcl``). Its build folder took
run15's up to the tree stage, which the stamps found up to date. It was made
by ``ROUTE_ALLOW_OVERFLOW=1 make route_global`` on ``FLOW_CPUS`` 12 to 14,
``ROUTE_ALLOW_OVERFLOW=1 make final`` on 0 to 8 (12 threads) and ``make
signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=9`` on 0 to 8.

Why the scale
-------------

Run8 and run15 signed off 2.0 and 1.8 ns worse than their global routes. On
run8's database the nets of the worst path, ``candidate_kind[29]`` to
``u_select.candidate_index[22]``, were read three ways (a scratch session
of ``openroad`` at the slow corner with the flow's constraints): the flow's global-route report, the
flow's own extraction after routing, and sign-off's ss SPEF. The cells and
the route are the same in all three; the capacitance is not:

============================ ============ ============ ============
Net driver                   Global route Flow's RCX   Sign-off ss
============================ ============ ============ ============
``wire6701/X``               0.109 pF     0.148 pF     0.140 pF
``wire14232/X``              0.272 pF     0.344 pF     0.353 pF
``wire1192/X``               0.381 pF     0.454 pF     0.495 pF
``wire556/X``                0.240 pF     0.294 pF     0.302 pF
``wire13615/X``              0.191 pF     0.237 pF     0.249 pF
``wire554/X``                0.093 pF     0.130 pF     0.145 pF
Data path from the clock pin 13.477 ns    14.750 ns    15.339 ns
Slack                        -1.252 ns    -2.637 ns    -3.243 ns
============================ ============ ============ ============

Over the whole design, ``scripts/cap_fit.py`` sums, for each signal net of
100 um or more in run8's final DEF, its routed length on each layer times
the kit's capacitance a micron (``setRC.tcl``), and compares it with the
net's capacitance in a SPEF:

============================ ============ ============ ============ ============
SPEF                         All 20,896   100-300 um   300-1,000 um over 1,000 um
============================ ============ ============ ============ ============
Sign-off, ss                 1.253        1.229        1.256        1.290
The flow's own extraction    1.217        1.188        1.225        1.243
============================ ============ ============ ============ ============

The routed wire (8.65 m) is shorter than the global route's (10.07 m), so
the shortfall is in the capacitance a micron, not in detours: the routed
block's coupling and vias carry a quarter more than the kit's correlation.
The script stops on a DEF without its units or a complete NETS section, on
a SPEF without nets, and on a layer that the kit's file does not give; it
was seen to stop on the first 50 MB of run8's DEF. The global-route stage
now scales each layer's capacitance by 1.25 (resistance
and vias stay the kit's), so that its repairs see what sign-off will see.
The earlier stages keep the kit's values.

Global route
------------

=============================================== ============== ==============
Figure (global route, flow's estimate at ss)    run15          run16
=============================================== ============== ==============
Overflow                                        129 in 32      184 in 36
                                                gcells         gcells
Wire length                                     10.07 m        10.07 m
Setup before repair                             -3.710 ns      -4.858 ns
Slew / capacitance violations before repair     (not printed)  3,721 / 70
Setup after repair and skew                     -0.500 ns      -1.785 ns
Total negative slack after repair               -3.681 ns      -19.432 ns
Hold after repair                               +0.100 ns      +0.055 ns
Useful skew                                     11 cells on 7  29 cells on
                                                registers      17 registers
Design area (with the macros)                   2,912,545 um2  2,933,885 um2
Stage time                                      19 min (15     43 min (3
                                                cores)         cores)
=============================================== ============== ==============

The electrical repair inserted 940 buffers and resized 2,078 cells, and the
setup repair 354 buffers and 2,179 resizes. The first global route differs
from run15's on the same placement (184 overflow against 129); the only
input that changed is the estimate's capacitance, and why the router's
result depends on it was not traced.

Detailed routing
----------------

Violations by round: 114,170, 68,893, 64,815, 22,284, 12,588, 8,832, 7,127,
5,822, 4,534, 3,412, 1,398 and 1,052 (run15: 799), in 66 minutes on 12
threads over 9 cores. The route repair stage's extraction read setup
-1.693 ns (run15: -1.642 ns), total -9.953 ns (-89.505 ns), hold +0.015 ns,
73 slew and 1 capacitance violations (603 and 13), and passed the database
through, since the route is not clean.

Sign-off of the base
--------------------

SIGNOFF OPEN with 22 checks passed and the same seven open as run15:

=============================================== ============== ==============
Figure (sign-off)                               run15          run16
=============================================== ============== ==============
Setup at ss, ``func``                           -2.282 ns      -2.053 ns
Endpoints missing setup, and their sum          425, 205.9 ns  87, 29.0 ns
Setup at tt and ff                              +1.835,        +1.842,
                                                +2.808 ns      +2.811 ns
Hold, worst corner                              +0.039 ns (ff) +0.049 ns (ff)
``rst_n`` recovery in ``func``                  -0.080 ns      -0.074 ns
Clock-pin slew at tt                            724 ps, 1,603  742 ps, 1,580
                                                pins           pins
Port-register spread, shift (ss)                1.731 ns       1.922 ns
Pins over slew / capacitance at ss              890 / 9        130 / 1
Router violations (sign-off's count)            755            996
Antenna nets                                    1,566          1,494
DRC results                                     143            188
LVS shorts                                      79             95
Power on the workload                           118.75 mW      118.96 mW
Static IR drop (VDD)                            0.534%         0.536%
Cell area                                       770,982 um2    792,322 um2
=============================================== ============== ==============

The worst path is now ``lane_index[2]`` to ``u_select.candidate_index[22]``.
The scaled estimate took the slew misses from 890 to 130 and the setup
misses from 425 endpoints to 87. The router ended higher, 724 of sign-off's
996 at the EM0/EM1 pair-channel mouth (run15: 413 of 755), 165 in the second
box and 43 in the lane channel's south mouth; its count swings between runs
on one placement, as in runs run12 to run15. The capacitance misses left
are one register output (``entry_lba[331]/Q``, 408.9 fF against 341.5 fF);
the extent map's and band table's ``dout`` pins are no longer over.

The shift-mode port spread grew from 1.731 to 1.922 ns: in shift, ``scan_en``
reaches every scan flop, so every register is a port register and the spread
is the tree's whole spread round the 4.59 ns mean. Useful skew put
``u_select.final_index_q[2]`` at 6.51 ns (on a chain of delay cells of the second pass); run15's worst,
``u_lane0.prefetch_ok_q`` at 6.33 ns, is a lane register that the skew does
not touch. The skew stage does not yet cap a register's arrival at the
mean plus the shift limit.

The picture of the final database is ``runs/run16.png``.
