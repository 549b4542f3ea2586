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
15     186       156
16     161       152
====== ========= =========

Rounds 1 to 10 and 12 to 14 stand 3 to 27% above run22's, and the
eleventh and the last two below. The last two rounds ran mostly on one
thread for over an hour together (run22's last rounds took about 12
minutes each), and the stage ended with 152 router violations in its
report (run22: 157), in 216 minutes. With the route
unclean its antenna repair waited, and check_antennas counted 542 nets over
the ratio on the detailed route (run22 ended, after all its stages, with
1,297 by sign-off). The route-box stage then found the same 542 and put
2,269 diodes on them before its further call, which was running when this
record was written.

GDS antenna check on the detailed route
---------------------------------------

The detailed route stage's database was streamed to GDS in a scratch folder
(``write_def``, then ``scripts/stream_gds.py`` as the final stage calls it,
without fill) and measured by ``scripts/gds_antenna.py`` (4 jobs, 4
threads: 253 s, 1.76 GB per job), and ``scripts/antenna_names.tcl`` named
the gates. It found 1,854 failing gates (292 met1, 148 met2, 1,336 met3,
56 met4, 2 met5, 20 via4) on 1,826 gate polygons.

=============================================== ==========
Failing gates                                   Count
=============================================== ==========
check_antennas also rates the pin over its      1,792
limit
check_antennas rates the pin under its limit    16
No input pin of the instance rated on that      46
layer by check_antennas
=============================================== ==========

The 62 that only the GDS shows fall into two groups, each with one ratio
and a limit of 11,600, the PWL's last value, which needs 22.5 um2 of
joined diffusion:

- 17,564.78 on met4 at ``u_band_table.u_bank0.u_macro/addr0[5]``
  (``net11136``, 4,787 by check_antennas), ``u_bank1.u_macro/addr1[8]``
  (``net11265``, 856) and six flops at the north edge, among them
  ``u_crossing.clk_ready_q``: nets far apart that the GDS joins into one.
- 59,587.38 on met4 and 883.12 on via4 at ten port buffers (buf_2, such
  as ``_80932_`` and ``_80943_``) at the north and south edges.

Such a shared ratio with a supply-sized diffusion points at shapes that
join these nets to a large net in the GDS (a short left by the router, or
a pin shape on datatype 16 that the check counts as metal); which it is
was not traced. The measurement of ``mcs_eco``'s GDS at
``pointer_value[21]/SCE`` may be of the same kind, since the ECO leaves
more shorts than the base, but that has not been shown.

Not measured
------------

Nothing of run25 after the detailed route stage is measured: the further
routing call and its diodes, the route repair and hold stages, the final
database and GDS, sign-off, and the ECO. The GDS check has not run on a
final GDS of either revision. No layout picture is committed, since there
is no final database.
