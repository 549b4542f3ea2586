Run run27: the global route in three sessions, diodes ahead of the repairs (up to the global route)
===================================================================================================

Run run27 is a build of main's flow from synthesis on a new machine (the
build folders of run25 and of its ECO re-run went with the old one), by
``make cts FLOW_CPUS=0-11`` at commit 33983ae and ``ROUTE_ALLOW_OVERFLOW=1
make final FLOW_CPUS=0-11`` from the first global-route stage on, at
commits 5f74038, 56df8d6 and 1330c45. The stages up to and including the clock tree
are run25's flow. The session ended before the detailed route, so this
record stops at the global route, and neither revision was signed off on
it.

Why
---

Run25 repaired antennas at the end of the global-route stage, after its
electrical and timing repairs. Its 4,334 diodes then loaded nets that the
repair had already sized (510 slew pins at sign-off against run24's 58),
and 80 of them sat on 66 nets that feed clock pins (1,744 clock pins over
150 ps at tt against 1,655). The trial with the repair first in the same
session (``runs/run26.rst``, "Global-route trial") stopped with
``EST-0104``.

What changed
------------

- A diode stage (``route_diodes``) routes the clock-tree database, spreads
  the route boxes, repairs antennas on that first global route and takes
  the diodes on the clock trees' nets off again, in a session of its own.
- The global-route stage (``route_global``) reads that database, routes
  again and repairs with the diodes in place; after the electrical repair
  it sizes the worst ``rst_n`` path's port buffer and bypass mux
  (``flow/lib/port_path.tcl``).
- An antenna stage (``route_antennas``) routes the repaired netlist again
  and repairs the antennas of the nets that the repairs changed, the clock
  trees' nets left bare, and writes the guides. Its first form was the end
  of the global-route stage (below).
- The overflow check reads the router's own total (its final congestion
  report, on the layers): the congestion report file lists 3 gcells over
  capacity by one track on the two-dimensional grid while no layer
  overflows, which the former check took for overflow.

Stages
------

The stages up to the clock tree took 108 s (synthesis), 41 s (global
placement), 2,493 s (placement repair), 83, 94 and 23 s (clock tree,
its repair, shift mode).

Diode stage (``route_diodes``, 8 minutes): the first global route has no
overflow on any layer (9.27 m). ``repair_antennas`` took its count from
3,246 violations to 37 over ten iterations, with 3,739, 305, 67, 19 and 12
jumpers and 3,004, 1,067, 586, 393 and 308 diodes by pass (5,358 in all),
and 99 diodes on the clock trees' nets were taken off.

Global-route stage, first form (commit 5f74038): before repair the
estimate read setup -3.680 ns, hold -0.123 ns, 3,824 slew and 64
capacitance violations (run25: -3.355 ns, 2,349 and 58, without diodes).
The electrical repair resized 1,747 cells and put 473 buffers on 962 nets;
setup repair ended at -2.183 ns on the estimate (632 endpoints, the worst
the seek copy ``u_copy0``'s ``addr0[5]``); the ``rst_n`` sizing took that
path from -0.876 to -0.839 ns on the estimate (port buffer ``buf_6``,
bypass mux ``mux2_2``); hold repair put in 135 buffers. After the
incremental route of the timing repair, OpenROAD stopped with a
segmentation fault (the stage's next commands were the parasitic
estimate and ``repair_antennas``), after 3,283 s. Commit 56df8d6 moves that
antenna repair to the antenna stage, a session of its own.

Global-route stage, second form (commit 56df8d6, 2,632 s): the same
figures to the hold repair, since the stage is the same up to there; then
it saved its database. Useful skew put in 54, 7 and 3 delay cells in three
passes; the second electrical repair resized 36 cells and put 23 buffers
on 54 nets; hold repair found 250 endpoints and put in 135 buffers (worst
before it -1.015 ns at ``u_select.candidate_price[79]/SCD`` on the
estimate, met with the 0.10 ns margin after it).

Antenna stage (``route_antennas``): the global route of the repaired
netlist has no layer overflow (9.34 m; 2 gcells over on the
two-dimensional grid). ``repair_antennas`` found 2,731 violations on it,
since the diode stage's jumpers do not survive a new global route. In its
first form (commit 56df8d6) OpenROAD stopped with a segmentation fault in
the first iteration, after inserting 3,261 jumpers, after 137 s. A scratch run
of the stage with ``-diode_only`` stopped the same way, its stack ending in
``RepairAntennas::setDiodeLoc`` at ``dbInst::getBBox``: the command names
its diodes ``ANTENNA_1`` and on from 1 in each session, and the database
already held the diode stage's 5,259 diodes under those names (read off
the database), so, as read from the stack, the first new diode got no
instance. The stage now
renames the diode stage's diodes first (prefix ``diode_first_``), and then
took the count from 2,731 to 8 over ten iterations with 1,717, 431, 226,
109 and 85 diodes by pass (2,568), and took 92 off the clock trees' nets,
in 199 s. Its estimate:

=================================== ===================== =====================
Figure (global-route estimate)      run25                 run27
=================================== ===================== =====================
Setup before repair                 -3.355 ns             -3.680 ns
Slew / capacitance before repair    2,349 / 58            3,824 / 64
Setup at the end, worst / total     -0.862 / -17.872 ns   -2.489 / -352.518 ns
Hold at the end                     -0.042 ns             +0.017 ns
Slew / capacitance at the end       not read              212 / 4
Diodes                              4,334                 7,735
=================================== ===================== =====================

The worst path is the one run22's global route had at its top
(``u_select.transfer_q`` to ``u_seek_table.u_copy0.u_macro/addr0[5]``):
launched at 5.015 ns and captured at 4.273 ns, through 42 cells.

The detailed route was started after it and stopped with the session.

So in this session the build did not get past the global route, and none
of the figures that the write-pricing revision must meet was measured on
it. What it shows for the next build: with the diodes before the repair
the estimate's setup is 1.6 ns worse than run25's at the same point, with
7,735 diodes against 4,334. Part of the cause is the split itself: the
jumpers of the diode stage's repair are routes, which do not survive into
the next session's global route, so the diodes placed for the first route
stay while the repaired netlist's route needs 2,568 more. Which nets of
the worst path carry diodes, and what each costs, was not read. A routed
build of this flow should wait for that reading; run25's order (repair,
then antennas) stays the better start for timing.
