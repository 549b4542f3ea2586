Run run13: the leaf copies on run8's tree, with the slew repair under margin (not adopted)
==========================================================================================

Run run13 is the flow of branch ``leaf-copies`` (commit 70f499c) from run5's
placement, in a separate checkout and build folder: trial L5's tree (copies
of each spread gated leaf's own buffer, one per 150 um bin, on run8's tree
with its register root and trunk split kept) and run12's slew repair 30%
under the limit on the global route. It was made by
``ROUTE_ALLOW_OVERFLOW=1 make final`` (``FLOW_CPUS`` 8 to 14 up to global
routing, then 0 to 11 for detailed routing, which the end of the previous
session stopped in its first round and which was started again from the
global route's database) and ``make signoff-base SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` (the base only; no ECO was built on it).

Detailed routing
----------------

Violations after each of the router's rounds (the first figure is its
initial route):

======= ========= ========= =========
Round   run8      run12     run13
======= ========= ========= =========
0       113,493   110,456   115,727
1       69,566    67,653    70,711
4       12,421    10,690    14,724
8       (n/a)     4,183     5,490
10      (n/a)     1,084     2,602
11      1,022     624       2,061
======= ========= ========= =========

Of run13's 2,061 violations, 961 lie in the 200 um tile at x 600 to 800
um, y 600 to 800 um, and 1,447 in x 600 to 1,000 um, y 400 to 800 um: the
mouth of the EM0/EM1 pair channel again, among the overlap comparators
(the nets with most violations are comparator inputs such as ``net8200``, a
buf_12 driving seven xor2, o22ai and a22oi inputs across 180 x 170 um).
1,172 are met1 shorts and 373 met2 shorts. The same box held 228 of
run12's 624 violations: the tree's nets that pass through it differ
between the two runs, and the router's outcome there swings by a factor
of four with them.

Sign-off
--------

SIGNOFF OPEN, 22 checks passed; open: routing, antenna, DRC, LVS, slack,
clocks, electrical (the same seven as run8).

================================================ ============== ============== ==============
Figure (sign-off)                                run8           run12          run13
================================================ ============== ============== ==============
Setup at ss (func)                               -3.243 ns      -4.927 ns      -4.012 ns
Endpoints missing setup                          413            401            357
``rst_n`` recovery into its synchronizer (ss)    -0.075 ns      +0.195 ns      -0.161 ns
Hold, worst corner                               +0.035 ns (ff) +0.038 ns (ff) -0.054 ns (tt)
Clock-pin slew at tt                             716 ps, 1,582  311 ps, 46     611 ps, 47
                                                 pins over      pins over      pins over
Port-register spread, func / shift (ss)          0.409 / 1.723  0.539 / 2.110  0.533 / 3.039
                                                 ns             ns             ns
Clock skew at ss                                 2.444 ns       2.971 ns       3.998 ns
Pins over the slew limit / capacitance at ss     906 / 9        88 / 6         81 / 5
Router violations (sign-off's count)             970            595            1,934
Antenna nets                                     1,582          1,388          1,354
DRC results                                      156            126            346
LVS shorts                                       104            66             123
Power on the workload, IR drop (VDD)             118.67 mW,     119.04 mW,     119.21 mW,
                                                 0.534 %        0.536 %        0.537 %
Routed wire length                               (n/a)          (n/a)          8.66 m
================================================ ============== ============== ==============

The worst setup path runs from ``lane_index[2]`` to
``u_select.candidate_index[23]``. The lane gate's clock comes later than in
run8: its feed runs through ``clock_gate_feed12266``, ``wire12496`` and
``max_length12495`` (which drives 0.30 pF) and reaches the gate's clock pin
at 3.712 ns against 3.047 ns in run9's sign-off (run8's tree), so
``lane_index[2]`` is clocked at 5.320 ns (run9: 4.667 ns) while the select's
registers stay on their early free leaves. The gate sits at x 2,351 um,
y 122 um, just south of SP1 (x 2,099 to 2,579 um, y 142 to 539 um). In
run8's tree its feed runs from the register root (x 2,030 um, y 680 um)
through ``max_length12413`` at y 634 um and ``wire12412`` at x 2,074 um,
y 370 um, in the lane channel between SP0 and SP1, and then east below
SP1. In run13's the repair put ``wire12496`` (x 2,278 um, y 569 um) and
``max_length12495`` (x 2,347 um, y 555 um) above SP1, straight over the
gate, so the last hop has to go round the macro. The hold misses are two scan-data paths into the lanes
(``offer_locked`` to ``u_lane2.l1_valid_q/SCD``, -0.054 ns at tt) and one
at ff (-0.003 ns). The shift-mode port spread comes from the lane
registers that end the chains (``u_lane0.prefetch_ok_q`` at 7.713 ns
against a mean of 4.674 ns).

Result
------

Not adopted. The leaf copies keep the clock-pin and slew misses near
run12's low counts, but on run8's register tree they lengthen the gated
branches' feeds (the lane gate by 0.67 ns against run9, routed), setup is 0.77 ns worse
than run8's, and the detailed router ended at twice run8's violations in
the same box. Main keeps run8's flow. Run run14 adds useful skew on the
select's registers to this run's tree (``runs/select-trials.rst``).
