Run run4: fifteen rip-up rounds, and the build of both revisions
================================================================

``make signoff`` with ``ROUTE_ALLOW_OVERFLOW=1``, ``SIGNOFF_FLAGS=--record``
and ``FLOW_CPUS`` of 0-10 and later 0-14 (14 routing threads), in a clean
checkout whose build folder started empty. The checkout was taken at commit
53c9c55 and moved forward while the run went on. Every base stage ran on the
inputs of the final commit: the global route started after commit 5454a31
had set 15 rip-up rounds, and detailed routing was run again after commit
58c68eb had set 11 rounds (see below). Later commits touched only the ECO,
the make targets and the documents, which the stage stamps confirm.

Against run3 the flow keeps the shift-mode hold repair off the reset ports'
nets (commit 9507698), gives the global router 15 rounds of rip-up and
reroute instead of 5, and gives detailed routing 11 rounds instead of 8.
Synthesis, placement and the tree stage are run3's, and so are their figures
(setup -0.037 ns after the tree stage's repair, 815 hold buffers in func, 68
in shift).

.. image:: run4.png

No route crosses a macro any more, where run3's picture showed global routes
across SP0, SP1, EM1, EM2 and BT0.

Global routing
--------------

The fifteen rounds took the overflow after the tree from 1,623 to 112, none
of it inside a macro footprint (938 in run3). What is left lies on one
column of gcells each at three cuts: above EM2's west end (x 2,546 um), below
the EM0/EM1 pair channel (x 724 um) and south of the lane channel (x 2,132
to 2,160 um), one track over in each.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            874788        473902           54.17%             2 /  0 / 10
   met2            855863        341970           39.96%             0 /  0 /  0
   met3            711724        297014           41.73%             2 /  0 / 99
   met4            503759         75716           15.03%             1 /  1 /  2
   met5            129368         35257           27.25%             1 /  0 /  1
   Total          3075502       1223859           39.79%             6 /  1 / 112

Since some overflow remains, the repair on the global route did not run.

Detailed routing
----------------

================================================ ============== ==============
Figure                                           run3           run4
================================================ ============== ==============
Global-route overflow after the tree             1,623          112
Overflow inside macro footprints                 938            0
Setup on the global-route estimate (ss)          -3.430 ns      -3.903 ns
Global-route wire length                         n/a            10.04 m
Router rounds                                    9              11
Router violations after the last round           12,022         639
Detailed routing time                            72 min         61 min
Routed wire length                               n/a            8.63 m
Setup on the flow's extraction (ss)              -5.517 ns      -5.551 ns
Hold on the flow's extraction                    n/a            -1.302 ns
================================================ ============== ==============

The router's violations by round were 112,647, 68,901, 63,057, 20,027,
6,702, 5,450, 4,608, 3,548, 2,545, 1,086 and 639. Of the last, 433 are
shorts and 201 spacing errors, 480 on met1 and 145 on met2, and 597 lie in
one box, x 655 to 816 um and y 537 to 781 um, at the mouth of the EM0/EM1
pair channel above BT0's east end. The rest sit at the south edge near the
lane channel.

A first detailed route with a cap of 20 rounds went on to 501, 341 and 332.
By then every violation lay in that box, so each round ran on about one
thread and took 16 to 30 minutes, and the run was stopped in its fifteenth
round. The flow now stops after 11 rounds, and the box is left to a repair
of its own, which is not written yet. Since the route is not clean, the
antenna rounds and the repair on the routed database did not run.

Sign-off
--------

``make signoff`` then ran the base sign-off while the ECO was built on the
base's route output, and recorded both in ``runs/signoff.csv``
(``--record``, signoff 1.6d, both modes at ss, tt and ff).

======================================== =================== ===================
Check                                    run3 (signoff-third) run4 (mcs)
======================================== =================== ===================
Verdict                                  FAIL (unrecorded)   OPEN, 18 passed
Setup at ss (func)                       -6.635 ns           -6.148 ns
Hold at ss                               -0.568 ns           -1.625 ns
Shift removal of the reset synchronizers met                 -0.641 ns
Clock-pin slew at tt                     404.0 ps            1,583.7 ps
Slew pins over at ss                     1,980               2,434
Antenna nets                             1,554               1,657
LVS shorts                               150                 60
LVS macro-edge faults                    187                 0
Nets with partial parasitics at ss       93                  91
======================================== =================== ===================

The ECO revision's sign-off (``signoff/mcs_eco.toml``) gave SIGNOFF FAIL with
19 checks passed, among them equivalence with the patched RTL, frozen ports,
pins, outline, clock tree and placement, and the instance goals. The ten
classes that fail are the base's, whose pending rows were keyed to ``mcs``
only when the run started, and are now keyed to both revisions. Setup there
is -6.403 ns and hold -1.641 ns. The ECO stage added 109 cells, seven routed
nets still break the antenna rule after its one diode round, the held-wire
check passed (every net it did not route kept the base's wires), the scan
shift passed through the lengthened chain (2,054 bits), and ``make eco-dout-load`` failed
with 16 of 128 ``dout`` pins over 27.56 fF (worst 39.66 fF at SP0
``dout0[24]``), so ``make signoff`` ended with an error.

The hold misses (``arrive_lba`` into ``entry_lba``) and the clock slew sit in
the same routing box as the router's violations, on wires the router left
detoured, and no hold or electrical repair runs until the route is clean.
The scan shift passed on the base's final netlist (8 chains, 2,048 bits).

Not done
--------

The ``--release`` runs of both configurations, the hand-off views of this
run and the repair of the routing box were not run in this session. The
rounds of routing after the eleventh, the antenna repair and the repair on
the routed database did not run, as the route is not clean.
