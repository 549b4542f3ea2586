Run run25: antenna repair on the global routes (in progress)
============================================================

Run run25 is the first build of main's flow from synthesis since run22,
made on a new machine by ``ROUTE_ALLOW_OVERFLOW=1 FLOW_CPUS=0-9 make
final`` at commit 42ac29f (the route stages' antenna repair). The stages up
to and including the clock tree are run22's flow, and their figures match
run22's where both were read: the global route's setup before repair is
-3.355 ns with 2,349 slew and 58 capacitance violations in both. The
detailed routing stage ran on cores 0 to 13 from its first round on, at
its 12 threads. The build had not reached the final database when this
record was written, so it has no sign-off yet and is not adopted.

Why
---

A measurement of the GDS of ``mcs_eco``, from a clean build of commit
0ddf3c5, read a met1 side-area ratio of 537 against the technology LEF's
400 at ``pointer_value[21]/SCE`` (net ``net12174``), with the metal and
gates inside the cells and macros counted and a driver or diode counted
only from the metal that joins it. Sign-off's antenna check reads the LEF
views. Run22's route had ended with 1,297 nets over the ratio by that
check (1,270 in run24's ECO), since the flow repaired antennas only on a
clean route, and this block's route has never been clean.

What changed
------------

- The global route stage runs ``repair_antennas`` (the kit's ``diode_2``,
  five iterations, a 30% ratio margin) after its last incremental route.
- The route-box stage runs ``check_antennas`` on the routed wires and puts
  diodes on the nets over the ratio before its further routing call, whose
  rounds route them in; the stage still keeps the database with the
  fewest router violations.
- ``make check-gds-antenna`` and ``make eco-gds-antenna`` measure the
  partial ratios on each revision's final GDS with a KLayout deck of the
  project's (``scripts/gds_antenna.drc``), and ``make antenna-test`` runs
  it on small layouts that it must fail or pass. The ECO logs every net
  that it routed which still breaks the rule on its final route.

Global route
------------

The repair's own count of violations on the global routes fell from
3,086 to 19 over its five iterations, with 3,947 jumpers and 4,334 diodes
(2,571, 919, 442, 231 and 171 by iteration). The stage took 30 minutes
(run22's 22).

=================================== ===================== =====================
Figure (global-route estimate)      run22                 run25
=================================== ===================== =====================
Setup after repair, worst / total   -0.910 / -8.322 ns    -0.862 / -17.872 ns
Hold                                +0.045 ns             -0.042 ns
Cells placed                                              69,981
=================================== ===================== =====================

Detailed routing
----------------

Router violations by round, against run22's:

====== ========= =========
Round  run22     run25
====== ========= =========
1      104,307   115,887
2      64,072    79,896
3      59,836    74,720
4      15,389    19,820
5      7,032     8,114
6      4,531     4,843
7      3,304     3,572
8      2,473     2,906
9      1,840     2,031
10     1,377     1,738
11     581       528
12     297       320
13     201       274
14     188       214
====== ========= =========

Each round stands 3 to 27% above run22's, except the eleventh. The
fifteenth round ran on one thread for over 40 minutes, where run22's last
rounds took about 12 minutes each.

Not measured
------------

The build stopped with the session before the stage's report. Nothing of
run25 after the fourteenth detailed round is measured: the antenna count
on the detailed route, the route-box stage's diodes, the hold stage,
sign-off, the GDS antenna check and the ECO. The GDS check has run at full
size only on the global route stage's database streamed to GDS (cells and
macros without signal wires): 0 violations, 384 s on one core, 1.05 GB.
