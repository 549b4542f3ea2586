Run pad-route: padded cells and a thin queue cluster, routed
=============================================================

The flow of commit 91eeab5 (``make final``), from synthesis to the final
database and GDS: cells padded by 2 sites in global placement and 1 in
legalization, the queue cluster's box held to 65% of the placement density,
the tree with gate feeders of run clock-feed, global routing with derates
of 0.15, 0.10 and 0 on met1 to met3, and nine rounds of detailed routing on
14 threads. The repair stage measured the routed database and passed it on
unchanged, since it still has router violations. Sign-off on this database
is run signoff-second.

Placement
---------

================================================ ============== ==============
Figure                                           first-route    pad-route
================================================ ============== ==============
Placed cells (signoff's count)                   65,045         65,275
Densest 50 um tile after the tree                79%            73%
Tiles over 50% / over 40%                        115 / 337      22 / 85
Queue box, mean tile                             38%            20%
Setup after legalization (ss, estimate)          -0.419 ns      -3.134 ns
Setup after the tree stage's repair              -0.882 ns      -0.132 ns
================================================ ============== ==============

Clock tree at ss on placement parasitics: free registers 4.158 to 4.716 ns
(mean 4.460), gated 4.113 to 4.667 ns (mean 4.349), all 8,707 sinks at a
mean of 4.400 ns with a spread of 0.861 ns.

Routing
-------

Global routing ended at an overflow of 5,207 (1,525 on gcells with
capacity, 3,606 over the macros), setup -1.401 ns and hold -0.065 ns on its
estimate. The detailed router's violations by round were 81,669, 77,573,
37,778, 25,044, 22,713, 21,393 and 19,324 after the last, against 78,921
after five rounds in run first-route. The queue cluster no longer holds
them. The final report (which lists at most 10,000 shorts) places them as
follows.

================================================================ ========== =====
Area                                                             Listed     Share
================================================================ ========== =====
North-east, over and between EM2 and EM3 and above them          4,941      39%
West, the mouth of the EM0/EM1 pair channel above BT0            4,399      35%
Top of the lane channel                                          1,598      13%
Lane channel and the south edge                                  1,126      9%
Elsewhere                                                        668        5%
================================================================ ========== =====

Both large groups sit where the placer put cells into the 80 um pair
channels between the extent-map macros (10 to 42% of each tile down the
whole channel) and into the strips along the macros' pin faces (up to 73%
in the north band above EM2 and EM3, up to 58% above BT0). The floorplan
blocks only the 20 um mouths of those channels. Trial pc blocks them softly
over their whole length.

On the flow's own extraction the routed database has setup -2.606 ns at ss,
hold -0.234 ns at ff, and 1,549 slew and 27 capacitance violations.

Sign-off (run signoff-second)
-----------------------------

``signoff run signoff/mcs.toml -j 12 --record`` on this database: SIGNOFF
OPEN, 19 checks passed and every failure is in ``signoff/pending``. Against
run signoff-first the structure check now passes, the ``rst_n`` recovery
bound in ``func`` is met (mean clock arrival 4.35 ns at ss, from 5.79), the
port registers sit within the limit (0.609 ns at most from the mean), setup
at ss improved from -4.324 to -3.014 ns, DRC results fell from 9,767 to
5,940 and LVS shorts from 379 to 164. Open: routing (20,680 by signoff's
count), antennas (1,449 nets), DRC, LVS, parasitics on the open port nets
and with them power and IR, slew (1,917 pins at ss), clock-pin slew at tt
(1,003.6 ps on detoured clock wires), hold (-0.224 ns at ss) and shift-mode
removal of ``rst_n`` (-1.006 ns). The scan-shift check passes on the final
netlist (8 chains, 2,048 bits, no mismatch).

Trial pc
--------

The same flow with the pair channels, the row ends and the lane channel
blocked softly over their whole length (``channels_blocked``) reached a
global-route overflow of 1,195, against 5,207 here. Its detailed routing
was stopped in the first round when the session ended, so it is not judged
yet.
