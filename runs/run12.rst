Run run12: leaf copies on the gated clock nets, a shallower register tree, and slew repair with margin
=====================================================================================================

Run run12 is the flow of branch ``run12`` from run5's placement (the tree
stage on), in a separate checkout and build folder: ``make cts`` on
``FLOW_CPUS`` 12 to 14, then ``ROUTE_ALLOW_OVERFLOW=1 make final`` on 0 to
11. Its changes against run8:

- The tree stage (``flow/mcs/clock.tcl``, ``flow/lib/cts.tcl``): the tree
  builder's register root comes off (its loads join its input net), the
  first split on each port trunk comes off again, the gate taps allow 0.65
  ns as before run11, and each gated leaf net that spans over 200 um is
  split by 150 um bins of its registers, each bin on a copy of the leaf's
  own buffer (trial L3 of the clock trials).
- Global routing (``flow/mcs/route.tcl``): the electrical repair on the
  global-route estimate holds slew 30% under the limit instead of 10%,
  since run8's routed block read 896 pins over 0.75 ns at ss, 819 of them
  under 1.0 ns.

Tree and global route
---------------------

=============================================== ============== ==============
Figure                                          run8           run12
=============================================== ============== ==============
Mean arrival, free / gated sinks (ss, placement 4.591 /        4.162 /
parasitics)                                     4.693 ns       4.552 ns
Mean arrival, all sinks                         4.646 ns       4.374 ns
Skew over all sinks (ss)                        1.782 ns       1.881 ns
Clock pins over 150 ps at tt (placement RC)     1,234 (248 ps) 45 (242 ps)
Setup after the tree stage's repair             +0.058 ns      -0.033 ns
                                                               (``rst_n``)
Global-route overflow after the first route     129 in 32      121 in 20
                                                gcells         gcells
Global-route wire length                        10.07 m        10.10 m
Setup before / after repair on the global route -3.710 /       -3.980 /
                                                -1.252 ns      -2.565 ns
Hold after repair on the global route (ff)      +0.100 ns      +0.086 ns
Electrical repair on the global route           (not counted)  4,463 cells
                                                               resized, 1,092
                                                               buffers
Stage time, global routing                      28 min         75 min
=============================================== ============== ==============

The worst path on the global route now runs from ``lane_index[2]``,
clocked at 4.385 ns, to ``u_select.candidate_index[22]``, clocked at 3.471
ns (run8: ``candidate_kind[29]`` at 4.398 ns to the same register at 3.852
ns). The select's registers hang on early free leaves, and the shallower
register tree brought them 0.38 ns earlier still, while the gated and lane
branches that launch into them gained little: 0.91 ns of the 2.565 ns is
clock skew, and a chain of twelve repeaters carries the lane result across
the south band. Useful skew on the select's registers has little room on
placement parasitics: ``u_select.candidate_index`` both misses into it
(-1.339 ns) and out of it (-0.403 ns), as the running minimum is a chain
of register stages; ``u_select.final_index_q`` has 1.514 ns out and misses
by 1.305 ns in.

Antenna repair trials (A1, A2)
------------------------------

Sign-off reads 1,582 nets over the antenna ratio in run8 (the flow's
``check_antennas`` on the routed database counts the same 1,582, with 1,961
pins), since the flow repairs antennas only on a clean route. Two trials on
three cores asked whether repair can come earlier:

- A1, on run8's routed database (``build/mcs/route/mcs.odb``):
  ``repair_antennas -iterations 5 -ratio_margin 30``, as the flow's antenna
  rounds call it, then the router's rounds. The tool warned that a detailed
  route takes one iteration (GRT-0121), inserted 7,087, 1,024, 449, 219 and
  128 diodes (8,907) and 520 jumpers in its five passes, and the router's
  first round then read 92,190 violations (run8 had ended at 1,022): the
  diodes and jumpers reopen most of the route. Stopped there.
- A2, on run8's tree database: the flow's global route, then
  ``repair_antennas -iterations 1 -ratio_margin 10`` on the global route,
  before any detailed routing. It inserted 2,203 diodes, and its own
  incremental route then stopped with GRT-0232 (routing congestion too
  high) after 35 minutes on three cores, since the route holds overflow.

Neither went into the flow. Antenna repair before detailed routing needs a
global route without overflow, and after it a route that has converged.

Detailed routing
----------------

Violations by round on 12 threads (78 min): 110,456, 67,653, 62,482,
19,149, 10,690, 7,211, 5,274, 4,183, 3,330, 2,505, 1,084 and 624, below
run8's in every round (113,493 ... 1,326 and 1,022). 228 of the 624 lie in
x 600 to 800 um, y 600 to 800 um (the EM0/EM1 mouth again) and 133 in x
1,400 to 1,600 um, y 400 to 600 um; 464 are on met1. The route repair
stage's extraction read setup -4.221 ns (run8: -2.637 ns), hold -0.011 ns,
30 slew and 13 capacitance violations (run8: 597 and 15); the route is not
clean, so the stage passed it through.

Sign-off of the base
--------------------

``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` on the branch
(the scan-shift check and the reset-bypass proof passed first): SIGNOFF
OPEN with 22 checks passed, the same seven open as run8. The ECO was not
run on this base.

================================================ ============== ==============
Figure (sign-off)                                run8           run12
================================================ ============== ==============
Setup at ss (func)                               -3.243 ns      -4.927 ns
Endpoints missing setup                          413            401
``rst_n`` recovery into its synchronizer (ss)    -0.075 ns      +0.195 ns
``rst_n`` bound at the reset bypass mux (ss)     -0.374 ns      -0.103 ns
Hold, worst corner                               +0.035 ns (ff) +0.038 ns (ff)
Mean clock arrival at ss                         4.590 ns       4.326 ns
Clock skew at ss                                 2.444 ns       2.971 ns
Clock-pin slew at tt                             716 ps, 1,582  311 ps, 46
                                                 pins over      pins over
Port-register spread, func / shift (ss)          0.409 / 1.723  0.539 / 2.110
                                                 ns             ns
Pins over the slew limit at ss                   906            88
Pins over capacitance at ss                      9              6
Router violations (sign-off's count)             970            595
Antenna nets                                     1,582          1,388
DRC results                                      156            126
LVS shorts                                       104            66
Power on the workload                            118.67 mW      119.04 mW
Static IR drop (VDD)                             0.534 %        0.536 %
Placed cells, cell area                          67,162,        69,797,
                                                 770,838 um2    833,778 um2
================================================ ============== ==============

The worst setup path runs from ``lane_index[2]`` to
``u_select.candidate_index[22]`` as on the global route. The worst slew
pins (``_59464_/A``, 2.091 ns) hang on ``wire15591``, a buf_16 that drives
0.42 pF across the south band in that same path; the capacitance misses are
the extent map's ``dout0`` pins (32.5 fF against 27.56), as in run8.

Result
------

Not merged: branch ``run12`` keeps the flow (commits 4bf7c44 and dda22d1),
and main still builds run8. The slew repair with margin took the routed
slew misses from 906 to 88, the leaf copies the clock pins over 150 ps
from 1,582 to 46, and the router's violations fell from 970 to 595, with
antennas, DRC and LVS down in step; the ``rst_n`` recovery passes. But the
register tree that lost its root and first trunk split brings the free
registers, the select among them, 0.26 ns earlier on the mean (0.43 ns on
placement parasitics), while the gated and lane branches that launch into
the select cannot follow: setup fell by 1.7 ns, and the func port registers
now spread by 0.539 ns against 0.5. The tree stage with the leaf copies but
without those two changes (trial L5, ``flow/mcs/clock.tcl`` of main with
``add_clock_leaves`` of the branch, on placement parasitics at ss) gave
free / gated means of 4.590 / 4.860 ns (run8: 4.591 / 4.693 ns) and 2.216 ns
of skew over all sinks (1.782 ns), setup +0.047 ns after the stage's
repair and 35 clock pins over 150 ps at tt: the copies' feeds are split
again at 500 um (230 splits against 114), so the gated branches lose 0.17
ns, but the select keeps its run8 arrival. Branch ``leaf-copies`` (commit
70f499c, from run12's) holds that tree with the slew repair for the next
routed run; it has not been routed. The next
tree has to bring the gated branches and the select's leaves together
before it takes stages off the register tree: feeds of the copies kept
whole only where they drive a few copies, or the select's registers on
leaves that match the lanes' arrival.

Run run13, started: the leaf copies on run8's tree
--------------------------------------------------

Branch ``leaf-copies`` (commit 70f499c: trial L5's tree with run12's slew
repair) was started from run5's placement at the end of the session, on
``FLOW_CPUS`` 8 to 14, with ``ROUTE_ALLOW_OVERFLOW=1 make final``. Its tree
stage equals trial L5 (free / gated means 4.590 / 4.860 ns, setup +0.047 ns
after the stage's repair). Its global route overflowed by 119 in 25 gcells with
10.16 m of wire; setup on the estimate read -3.506 ns before repair and
-2.198 ns after (run8: -3.710 and -1.252 ns; run12: -3.980 and -2.565 ns),
hold +0.100 ns, after 4,461 cells resized and 1,049 buffers by the slew
repair. The worst path is again ``lane_index[2]``, clocked at 4.833 ns, to
the select, clocked at 3.899 ns: the lane registers, gated, come later
than in run8. Its detailed routing had not ended when this record was
written; it was finished in the next session, and its figures are in
``runs/run13.rst``.
