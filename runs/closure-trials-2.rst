Closure trials, second set: derates by region, the queue cluster and the clock gates
====================================================================================

These trials ran beside run run7, on the databases of run6 (placement of
run5), each on two or three cores. None of them changed the flow; each
result below says why. The scripts are ``scripts/grt_trial.tcl`` (global
routing of a database with the routing settings, 15 rip-up rounds, with
layer and region adjustments from the environment) and
``scripts/place_trial_report.tcl`` (half-perimeter wire length and the worst
slack into the select's registers on an unrepaired global placement).

Layer derates by region
-----------------------

The detailed router of run6 left 862 of its 908 violations in three boxes
(40 um tiles with ten or more, merged and widened by 20 um), 676 of them at
the mouth of the EM0/EM1 pair channel (x 660 to 860 um, y 500 to 820 um),
512 on met1. The global router had counted that box as nearly full but not
over. The trials asked whether derating met1 and met2 there, or everywhere,
lets the global router see the shortage and route round it. Global routing
of run6's tree database (``build/mcs/cts/mcs.odb``), 15 rounds:

======= ================================================ ========== ========= ===========
Trial   Derates                                          Overflow   Congested Wire length
                                                                    gcells
======= ================================================ ========== ========= ===========
t0      flow's (met1 0.15, met2 0.10), met5 blocked       144        32        10.05 m
        outside the strap ends (commit 6509dd5)
t4      t0 and met1 0.3 in x 700 to 820, y 560 to 800     1,145      538       10.40 m
t1      t0 and met1 0.6, met2 0.5 in the three boxes      5,346      3,843     10.79 m
t5      met1 0.25, met2 0.15                              359        259       10.50 m
t2      met1 0.35, met2 0.25                              4,924      4,166     10.96 m
t3      t2 and the boxes of t1                            15,461     11,493    11.30 m
======= ================================================ ========== ========= ===========

Trial t0 gives run6's figures (144 in 32 gcells), so the met5 block that
the abstract needs costs nothing. Every firmer derate raises the overflow
several times over: the horizontal tracks of the bands are short at their
worst cuts (the routing budget in the plan), so tracks that the global
router may no longer count at one place are wanted next to it. In t1 and t3
the router printed GRT-0113 and GRT-0114 ("Underflow in reduce") 16 times
and reported 1,891,045 met2 resources against 855,863: the region
adjustment on met2 raised that layer's capacity instead of lowering it, so
those two rows mean little beyond the met1 part. The flow keeps its derates;
the shortage has to be met by shorter nets.

The queue cluster
-----------------

The floorplan puts the 701 ``u_queue.*`` registers in an inclusive region
over the seek copies (run queue-cluster). The scan stage destroys each flop
and creates its scan twin, and the new instance joins no region: after scan
the region holds only the 48 queue clock gates, and the registers sat at a
mean of x 1,177 um, y 212 um on the global placement, between BT0 and SP0.
Global placement also ignores a region without a group. A trial that carried
the membership through scan placed the same (HPWL 6.017 m either way), and
one that made the region a group stopped in global placement (GPL-0304,
divergence at the first iteration), as the lane fences of the first closure
trials did.

So the registers were held in the box by anchors instead
(``anchor_boxes``), and the placements compared on their unrepaired global
placement:

======= ============================================= ========= ================ ========== =========
Trial   Anchors                                       HPWL      Slack into the   Overflow   Congested
                                                                select registers            gcells
======= ============================================= ========= ================ ========== =========
g0      none (the flow's global placement)            6.188 m   -36.875 ns       509        479
a1      queue registers in x 1,480 to 2,570, y 590    6.387 m   -24.376 ns       1,760      1,662
        to 810
a2      a1's box for the queue up to x 2,300, the     6.435 m   -24.631 ns       1,496      1,430
        select and the lane results east of it
======= ============================================= ========= ================ ========== =========

(HPWL here leaves the clock nets out, so it is lower than the placer's own
figure. Slack without buffering compares only between these rows.)

Anchoring the queue above the seek copies shortens the select's worst path
by a third but triples the overflow, which lands over SP0 and SP1 and the
south band below them (x 1,400 to 2,600 um, y 0 to 400 um): the queue's
nets to the south band and the lanes cross the copies. The flow keeps the
queue free. The lost membership is a fault of the scan stage all the same:
it is to be carried through, with the cluster removed from the floorplan, in
the next run that starts from the floorplan.

Clock gates and clock-pin slew
------------------------------

Sign-off reads 825 ps of clock-pin slew at tt against 150 ps (run6). On the
tree database with placement parasitics at tt, 1,234 clock pins stand over
150 ps, worst 248 ps, and all of them hang on 106 drivers, mostly clkbuf_16
tree buffers of the queue entries' gated trees with 11 to 25 registers
each. Each queue entry's arrive gate clocks about 115 registers spread over
3,000 to 3,350 um of the strip, since each field of an entry sits by the
unit that reads it; the lane gate clocks 474 over 1,851 um.

Tree stage (``flow/lib/cts.tcl``) on run5's placement, then
``scripts/clock_report.tcl`` at ss and the clock pins' slew at tt, both on
placement parasitics:

=================================== ========== ========== ========== ============== ==========
Tree                                Mean       Skew, all  Worst pin  Pins over      Gated
                                    arrival    sinks (ss) slew (tt)  150 ps (tt)    branch off
                                    (ss)                                            the mean
=================================== ========== ========== ========== ============== ==========
run6 (split at 500 um)              4.646 ns   1.782 ns   248 ps     1,234          -0.579 ns
each gate cloned per 900 um of its  4.748 ns   2.064 ns   277 ps     1,274          -1.095 ns
registers' spread (155 gates)
clock nets split at 250 um          6.820 ns   3.829 ns   175 ps     453            +0.284 ns
=================================== ========== ========== ========== ============== ==========

Cloning the gates by the spread of their registers gave no better slew and
worse skew: each copy still drives its share of an entry's registers, which
lie along a line across the strip. Splitting the clock nets at 250 um cut
the slew misses by two thirds, but with 996 more buffers the insertion delay
rose by 2.2 ns and the skew doubled. Neither went into the flow. The tree
needs a structure of its own (a trunk along the strip with local taps)
rather than a tighter setting of the stock builder; that was not tried.
