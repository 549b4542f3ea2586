Run spread-route: placement density, global-route derates and the clock tree
============================================================================

These trials took the RTL of commit 8575035 from synthesis to global
routing in scratch build folders (``build/expA``, ``build/expB``), to find
why global routing overflowed in run first-tree and what the tree costs
the reset bound. Each global-route trial started from the same clock-tree
database and changed one setting. Overflow is the router's total after
its rounds of rip-up and reroute, on met1 to met5.

Placement density
-----------------

At a target density of 0.60 the logic filled the central channel and the
queue cluster and left the rest of the strip nearly empty, though it
covers only 16% of the free area. At 0.35 it spreads from x = 850 to
3,300 um, with no 20 um tile above 53% after global placement. That
barely helped global routing (43,106 against 49,536 with the same
derates). Routability-driven placement at 0.35 gave 40,159, with setup
slack 0.39 ns worse after repair (-1.377 against -0.990 ns at ss, ideal
clocks), so it was dropped.

The congestion map showed why. Half of the overflow lay on gcells with no
capacity, over the south-east corner of EM1 and the north-west corner of
SP0. The SRAM views obstruct met1 to met4 over 97% or more of each macro,
so only met5 crosses them. Every net between the west of the strip and the
central channel must pass x = 1,480 um, where only the three bands (526 um
of the 1,341 um core height) are open, and 1,683 nets do so. The router
cut over the macro corners rather than detour.

Global-route derates
--------------------

============================================== =========== ===========
Derates on met1 / met2 / met3 to met5, rounds  Overflow    Demand
============================================== =========== ===========
0.45 / 0.35 / 0.10, 5                          43,106
0.45 / 0.35 / 0.10, 5, CUGR router             44,411      985,242
0.25 / 0.20 / 0.05, 2                          30,909      910,541
0.25 / 0.20 / 0.05, 5                          22,485      971,498
0.25 / 0.20 / 0.05, 20                         57,988      1,289,391
0.20 on every layer, 20                        67,266      1,288,310
0.15 / 0.10 / 0, 5                             11,979      942,485
============================================== =========== ===========

More rounds made things worse, since the detours added wire faster than
they removed overflow. The flow now derates met1 and met2 by 0.15 and 0.10
only, keeps five rounds, and holds two boxes at the ends of the queue,
round the corners that the router cut, at 20% placement density. Of the
11,979 left, 8,216 still lie over EM1 and SP0.

Clock tree
----------

The tree builder keeps the 58 clock gates on the tree that it builds for
macros and delays the whole register tree by five ``clkbuf_16`` cells to
match it. The ``clk`` port net, driven by the SDC's ``buf_4``, took
another 0.67 ns to its first buffer. The free registers came out at
5.717 ns on average at ss, so the reset bound (``rst_n`` to its
synchronizer within 10 ns, counted from the input delay of 5.3 ns at the
registers' mean arrival) failed by 1.29 ns after repair.

====================================================== ============= ===============
Tree (ss, placement parasitics)                        Free mean     Worst gated
====================================================== ============= ===============
Tree builder, gates on the macro tree                  5.717 ns      -0.238 ns
With a ``clkbuf_16`` at each clock pin                 5.343 ns      -0.237 ns
Balancing chain removed, gates hung on the register    4.851 ns      -0.369 ns
tree, early branches padded (91 delay cells)
====================================================== ============= ===============

The last row is what ``flow/mcs/clock.tcl`` now does. The free mean was
4.104 ns once the chain was gone and rose to 4.851 ns when the gates were
hung on it, since most queue gates found no early enough buffer within
300 um and took a distant one. The reset bound still misses by about
0.4 ns at this mean.

Macro clock pins that no register leaf reaches within 300 um (the port-0
pins of the row-end macros face the core edge) now get a chain of
``clkbuf_8`` cells from the tree buffer whose arrival brings them nearest
the free mean, padded with delay cells. In the last trial the six such pins
landed between -0.18 and +0.14 ns of the mean.

Not checked here: detailed routing, hold at ff after routing, and the
shift mode.
