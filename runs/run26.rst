Run run26: repair on run25's routed database (trial, not adopted), and the ECO's clean-up route on run25's base
===============================================================================================================

Run run26 is a trial of the route-repair stage on run25's route: the
stages up to and including the route-box stage are run25's (the build
folder was copied, and every stamp before ``route_repair`` matched), and
the stage ran with the script that is now
``flow/trials/route_repair_held.tcl`` in place of
``flow/lib/route_repair.tcl``, by ``FLOW_CPUS=0-11 make final`` (12
threads). It was stopped in the clean stage, and main's flow keeps the
route-repair stage as it was, which passes a route with violations
through. The second part of this record is the ECO of commit 4f137d8
with its clean-up route moved to its place, on run25's own base (below).

Why
---

Run25's base has four figures worse than run24's (``runs/run25.rst``):
510 slew pins at ss against 58, register paths at -0.266 ns against
-0.179 ns, the reset bypass bound at -0.449 ns against -0.430 ns, and
1,744 clock pins over 150 ps at tt against 1,655. Its route-repair stage
had passed the route through, since it repaired only a clean route and
the route-box stage left 9 router violations. Its own extraction read
499 slew pins, register paths at -0.448 ns and the bypass bound at
-0.459 ns.

What the trial changed
----------------------

- Repair on a route with at most 20 router violations (run9's failure was
  on 1,022).
- The 80 diodes on the clock trees' nets (``clock_nets``: nets with a
  clock pin among their loads and the nets that feed them through
  buffers, inverters and clock gates) taken off, their nets routed again.
- After the setup repair, the cells on the worst path from ``rst_n``
  sized one at a time within their family for that path's slack, two
  passes (``size_port_path``): on run25's sign-off parasitics, in a
  scratch session, ``buf_6`` for the port buffer's ``buf_8`` and
  ``mux2_2`` for the bypass mux's ``mux2_8`` took the bound from
  -0.449 to -0.436 ns (``buf_6`` alone -0.442 ns; the recovery paths
  behind the mux kept 1.57 ns).
- No hold repair in this stage (the hold stage's delay cells follow).

First form: the full router's incremental rounds
------------------------------------------------

With the repair everywhere and the changed nets routed by
``detailed_route`` on the whole database: ``repair_design`` resized 132
cells and put in 13 buffers, ``repair_timing`` resized 18, the hold
repair put in 44 buffers, and 694 nets lost their wires. The router's
rounds stood at 20,650, 8,895, 7,968, 5,410, 4,438, 3,760, 3,185, 2,984
and 2,819 violations; in the ninth round 1,329 of them lay in the 100 um
tile at x 700, y 500 um (the south end of the EM0/EM1 mouth), 407 at
x 1,400, y 500 um and 367 at x 900, y 500 um, 2,375 of them shorts, and
the tenth round ran on one thread. It was stopped there (about 70
minutes in).

Second form: the spread boxes held, the changed nets routed held
----------------------------------------------------------------

The cells in the route's three spread boxes and their nets (5,568
objects) were marked dont_touch for the repair, and the changed nets were
routed in a scratch session with every other net's wires held, freeing
for two more routes the held nets that each route's violations cite (as
the hold stage does). ``repair_design`` counted 213 slew and 12
capacitance pins on its own estimate (the extraction had read 499 and 2),
resized 102 cells and put in 11 buffers; ``repair_timing`` resized 18;
``size_port_path`` chose ``buf_6`` and ``mux2_2`` (-0.459 to -0.446 ns on
the stage's extraction). 127 cells were legalized where they free the
fewest held wires. The held routes left 353, 259 and 250 router
violations on 813, 1,059 and 1,239 nets (2,609 s), so 259 stood against
the input's 9. The stage's new extraction:

=========================================== ================ ================
Figure (flow extraction, ss / ff)           run25 (input)    trial
=========================================== ================ ================
Router violations (router's count)          9                259
Worst setup                                 -0.459 ns        -0.540 ns
                                            (``rst_n``       (``u_select
                                            bound)           .transfer_q``
                                                             into ``u_copy0``'s
                                                             macro, a rerouted
                                                             net)
``rst_n`` bypass bound                      -0.459 ns        -0.458 ns
Register paths into ``offer_index[0]``      -0.448 ns        -0.150 ns
Total negative slack                        -7.111 ns        -1.689 ns
Hold                                        -0.235 ns        -0.189 ns
Slew / capacitance pins                     499 / 2          510 / 2
=========================================== ================ ================

The setup sizing did what it was for (the register paths and the total),
but the slew pins did not fall: the resizer's estimate on the routed
database, after ``global_route -start_incremental``, does not see most of
the diode-laden nets that the extraction reads over (``_76710_/A`` and
``ANTENNA_910/DIODE`` at 1.48 ns stayed), and the mux and buffer that the
bypass sizing chose lost their gain once moved and routed again. The
route went from 9 violations to 259, so the clean stage was stopped in
its first route and the trial left out of the flow.

Conclusion
----------

A repair on this routed database costs more route than it gains: routed
by the full router it reopens the EM0/EM1 mouth, and routed held it
leaves hundreds of violations on the nets that it changes. The four base
figures need the global-route stage again, with its diodes before its
electrical repair and none on clock nets, and the detailed route after
it. The bypass sizing belongs there too, before routing.

Global-route trial: the antenna repair first
--------------------------------------------

The change that run25's record names for the next build was tried on
run25's clock-tree database in a second checkout, as the global-route
stage (``flow/trials/route_global_antenna_first.tcl``, 7 CPUs):
``repair_antennas`` right after the first global route, the diodes on the
clock trees' nets taken off, the electrical and timing repairs after it,
the ``rst_n`` path sized (``flow/trials/port_path.tcl``), and a second
antenna repair at the end. The first repair's ten iterations went from
3,246 violations on the global routes to 39, with 3,004, 1,067, 586 and
363 diodes in its passes; 100 of the diodes stood on the clock trees'
nets and were taken off. The next resizer command, ``repair_design``,
then stopped with ``EST-0104`` (inconsistent parasitics state), with the
diodes destroyed through the database, through the timer's
``delete_instance``, and with the block routed again from scratch after
the repair (before repair: -3.713 ns, 3,775 slew pins on the estimate).
So in one OpenROAD session the resizer can not follow
``repair_antennas``; the diodes have to come from a session of their own
(written to the database and the block routed again in the next), which
was not tried.
