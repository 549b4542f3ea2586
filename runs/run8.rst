Runs run7 and run8: the met5 margin block, and cells spread where the router failed
===================================================================================

Both runs start from run6's tree database (placement of run5) and run
``make final`` with ``ROUTE_ALLOW_OVERFLOW=1`` on 12 threads (``FLOW_CPUS``
0 to 11), then ``make signoff SIGNOFF_FLAGS=--record``, ``make views``,
``make eco-views`` and both ``views-check`` targets.

- run7, commit 6509dd5: global routing with met5 blocked west and east of
  the strap ends (commit 1ea79d2), so that no signal wire of the block runs
  where the SoC's straps join it.
- run8, commit a927a2f: run7 and, ahead of global routing, the 2,796 cells
  of the three boxes where run6's detailed routing had left 862 of its 908
  violations legalized again with three sites of padding on each side
  (``route_spread_boxes`` in ``flow/mcs/route.tcl``); the ECO places its
  muxes by the macro pins (run eco-r8). Commit b098fcf then takes the
  router's met5 margin blockages off before the abstract is written.

Global route
------------

================================================ ============== ============== ==============
Figure on the global-route estimate (ss)         run6           run7           run8
================================================ ============== ============== ==============
Overflow after the first route                   144 in 32      144 in 32      129 in 32
                                                 gcells         gcells         gcells
Global-route wire length                         10.05 m        10.05 m        10.07 m
Setup before repair                              -2.958 ns      -2.958 ns      -3.710 ns
Setup after repair                               -2.259 ns      -2.259 ns      -1.252 ns
Total negative slack after repair                -31.171 ns     -31.171 ns     -9.675 ns
Hold after repair (ff)                           +0.068 ns      +0.068 ns      +0.100 ns
Stage time                                       26 min         25 min         28 min
================================================ ============== ============== ==============

The met5 block changes nothing at global routing (run7 equals run6 in every
figure). Run7's detailed routing gave 111,975, 69,485, 64,685 and 19,815
violations in its first four rounds, against run6's 111,831, 68,751, 64,223
and 20,467, and was stopped there in favour of run8, which carries the same
block.

Detailed routing
----------------

Run8's violations by round: 113,493, 69,566, 64,042, 20,652, 12,421, 8,805,
6,818, 5,518, 4,081, 3,169, 1,326 and 1,022 (run6: 908), in 90 min on 12
threads. 720 of the 1,022 lie in the first box again (run6: 676), 54 in the
second (114) and 123 in the third (72, in the lane channel's south mouth).
Padding the cells there did not give the router the tracks it lacks: the
shortage at the EM0/EM1 mouth is in the wires that cross it, not in pin
density. The spread stays in the flow, since it cost no violations overall
and the repair on the global route reached -1.252 ns against -2.259 ns; why
the repair did better there was not traced.

The route repair stage's extraction read setup -2.637 ns (run6: -3.771 ns),
hold -0.005 ns, 597 slew and 15 capacitance violations; repair waits for a
clean route, so the database passed unchanged.

Sign-off of the base (``make signoff SIGNOFF_FLAGS=--record``)
---------------------------------------------------------------

SIGNOFF OPEN with 22 checks passed, the same seven open as in release 1.0.

================================================ ============== ==============
Figure (sign-off)                                run6           run8
                                                 (release 1.0)
================================================ ============== ==============
Setup at ss (func)                               -4.545 ns      -3.243 ns
Endpoints missing setup                          340            413
Hold, worst corner                               +0.005 ns (tt) +0.035 ns (ff)
func recovery, rst_n to its synchronizer         -0.088 ns      -0.075 ns
Clock-pin slew at tt                             825 ps         716 ps
Port-register spread, func / shift (ss)          0.544 / 1.733  0.409 / 1.723
Pins over the slew limit at ss                   851            906
Pins over capacitance at ss                      11             9
Power on the workload                            118.73 mW      118.67 mW
Static IR drop (VDD)                             0.534 %        0.534 %
Router violations (sign-off's count)             838            970
Antenna nets                                     1,608          1,582
LVS shorts                                       81             104
DRC results                                      175            156
================================================ ============== ==============

The worst setup path now starts at a queue entry's field,
``candidate_kind[29]``, clocked 0.9 ns late through entry 10's gated tree,
and runs through the lane comparison into ``u_select.candidate_index[22]``.

Views
-----

With the margin blockages taken off first (commit b098fcf), the abstract of
both revisions is accepted: 24 met5 pins on each supply from x 13.80 to
4,035.12 um, no met5 shape beyond the straps' ends, and
``scripts/check_abstract.tcl`` passes. The netlist, SPEF, Liberty at three
corners and mode SDCs build and read back as before.

Revision mcs_eco on run8's base
-------------------------------

``make signoff`` built the ECO on run8's routed database: 88 cells and 30
diodes added, none moved, 510 nets routed by the ECO with 110 router
violations on them, held wires passing (482 base nets rerouted) and the
lengthened scan chain shifting. Its sign-off is SIGNOFF OPEN with 23 checks
passed (frozen, equivalence and goals among them): setup -3.758 ns at ss
(``candidate_alloc[24]`` to ``u_select.candidate_index[22]``; that register's
output drives 561.2 fF against 365.3 fF after the ECO's reroute), hold
+0.031 ns, 1,013 router violations, 157 DRC results, 128 LVS shorts, 1,560
antenna nets, 973 slew pins at ss, power 118.91 mW and IR 0.537%. Seven of
the seek copies' 128 ``dout`` pins are over 27.56 fF (worst 38.38 fF, run
eco-r8), so ``make signoff`` exits nonzero at ``eco-dout-load``.
