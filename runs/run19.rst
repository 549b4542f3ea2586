Run run19: the reset nets kept from the tree stage's repair
==========================================================

Run run19 is the flow of branch ``mouth-derate`` at commit 3c8701a: main's
flow of run16 and run17 with one change, the reset part of run18's branch
``skew-cap`` without its skew cap. ``flow/lib/reset_nets.tcl`` sets
dont_touch on the reset ports' nets up to the synchronizers and the test-mode
select, in the tree stage's repair as well as in the shift-mode hold repair.
Its build folder took run16's up to the tree database, which the stamps found
up to date; the tree stage's repair and everything after it ran again. It
was made by ``ROUTE_ALLOW_OVERFLOW=1 make final`` on ``FLOW_CPUS`` 0 to 7
(12 threads in detailed routing, beside run20 on 8 to 13), ``make
signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` on 0 to 3 and ``make
signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` on 4 to 7.

A first form, not built: region derates at the mouth
----------------------------------------------------

The branch first also derated met1 to met3 over the two boxes where run16's
router left most of its violations (x 660 to 860 um, y 500 to 820 um, and x
1,300 to 1,500 um, y 500 to 660 um) by ``set_global_routing_region_adjustment``
(met1 0.45, met2 0.35, met3 0.1), so that the global router would lead
passing nets round the boxes. In this OpenROAD the command raised the
resources instead of lowering them: the global router's resource table read
met1 1,082,021 derated to 2,566,390 (-137.18%), met2 997,810 to 2,681,512
(-168.74%) and met3 711,602 to 2,476,237 (-247.98%), where run16's read met1
874,759 (19.16%) and met2 855,863 (14.23%), and the route overflowed in 4,179
gcells against run16's 36. The run was stopped before repair and the change
taken out; the boxes' cells were thinned at placement instead (run run20).

Figures
-------

=============================================== ============== ==============
Figure (flow's reports)                         run16          run19
=============================================== ============== ==============
Global route: overflow                          184 in 36      191 in 33
                                                gcells         gcells
Global route: wire length                       10.07 m        10.08 m
Global route: setup before repair               -4.858 ns      -4.381 ns
Global route: setup after repair and skew       -1.785 ns      -1.813 ns
Global route: hold after repair                 +0.055 ns      +0.052 ns
Router violations after eleven rounds           1,052          1,352
... of them at the EM0/EM1 mouth                767            1,126
(x 660 to 860 um, y 500 to 860 um)
Route repair's extraction: setup, hold          -1.693 ns,     -1.786 ns,
                                                +0.015 ns      +0.012 ns
Global-route stage, detailed routing            43 min, 66 min 40 min, 78 min
=============================================== ============== ==============

Violations by round: 116,060, 69,345, 64,614, 21,689, 13,224, 10,076,
8,468, 7,128, 5,812, 4,361, 2,116 and 1,352. The tree stage's repair left
``rst_n``'s net and its input buffer's as they were (``cts: no repair on
rst_n``, ``net225``, ``axi_rst_n``, ``net53``). The route is no better than
run16's and the mouth holds more of its violations: the router's count
there swings between runs on one placement, as in runs run12 to run18.

Its sign-off was stopped after 24 of its checks, once run20, which carries
the same reset change, had routed with 192 violations (DRC, gate simulation,
RTL and mutants had not reported). Of what it had read: ``rst_n`` recovery
in ``func`` met (it is no longer among the slack misses), setup -2.458 ns
(``lane_index[2]`` to ``u_select.candidate_index[22]``, 95 endpoints, 42.77
ns in all), hold and removal met in both modes, 166 slew pins at ss and none over
capacitance, clock-pin slew 1,119.7 ps at ``entry_lba[715]/CLK`` (1,582
pins), port spread 0.556 ns in ``func`` (``cpl_data_reg[5]`` at 5.21 ns
against a mean of 4.654 ns) and 1.577 ns in ``shift``, 1,472 antenna nets,
1,268 router violations and 87 LVS shorts. Its ECO was stopped too. The
reset change is kept: run20 and run21 are built on it.

The layout picture of run19 was drawn with the new style of
``scripts/layout_png.py`` (met2 blue, met3 red, met4 green, the macros
hatched grey); it is not committed, since run run20's is.
