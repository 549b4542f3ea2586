Run run25: antenna repair on the global routes, a further call to 9 router violations
=====================================================================================

Run run25 is the first build of main's flow from synthesis since run22,
made on a new machine by ``ROUTE_ALLOW_OVERFLOW=1 FLOW_CPUS=0-9 make
final`` at commit 42ac29f (the route stages' antenna repair) up to the
detailed route, and carried on in a second session from the route-box
stage by ``FLOW_CPUS=0-12 make final`` with the flow of commit 9a4e660
(the route-box stage without its diodes, the new clean stage). The stages
up to and including the clock tree are run22's flow, and their figures
match run22's where both were read: the global route's setup before repair
is -3.355 ns with 2,349 slew and 58 capacitance violations in both. The
global route had no overflow, so the first command's
``ROUTE_ALLOW_OVERFLOW=1`` changed nothing. Detailed routing ran on 12
threads throughout. Sign-off and the ECO ran with ``make signoff-base``
and ``make signoff-eco`` (``SIGNOFF_FLAGS=--record``) at commit caf1cc2.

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
- The route-box stage makes its further routing call on the detailed
  route's wires alone. At 42ac29f it first put diodes on the nets over the
  antenna ratio; that call stopped (below), and the second session ran the
  stage without them.
- A clean stage (``route_clean``, after ``route_repair``) routes the nets
  that the remaining router violations cite again with every other net's
  wires held, and keeps the result only if it has fewer violations.
- ``make check-gds-antenna`` and ``make eco-gds-antenna`` measure the
  partial ratios on each revision's final GDS with a KLayout deck of the
  project's (``scripts/gds_antenna.drc``), and ``make antenna-test`` runs
  it on small layouts that it must fail or pass. Past the PWL's last point
  its limit follows the line of the last segment (commit db50c99).
- The ECO legalizes its cells up to twelve times off the clock trees'
  wires, removes a diode that still meets one, and logs every net that it
  routed which still breaks the antenna rule on its final route.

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
report (run22: 157), in 216 minutes. With the route unclean its antenna
repair waited, and check_antennas counted 542 nets over the ratio on the
detailed route (run22 ended, after all its stages, with 1,297 by
sign-off).

Route box: the further call
---------------------------

At 42ac29f the stage put 2,269 diodes on the 542 nets before its further
call. The call's rounds stood at 1,950 router violations in the sixth
round's first tenth and 1,794 at its eighth, and the router then stopped
with ``DRT-1231`` (``entry_rank[14]/RESET_B`` has no access point), so the
stage failed after 2,095 s. Without the diodes (commit a3858f0) the call
took the detailed route from 152 to 9 router violations in 3,237 s, by
round: 152 152 152 150 150 146 146 146 146 146 143 129 98 97 97 97 9
(run22's call: 158 to 81). The nine are met1 and met2 shorts in two
places: seven at x 734 to 774 um, y 537 to 559 um (the south end of the
EM0/EM1 mouth, one of them between ``net11330`` and the gated clock of
queue entry 4), and two at x 1,499 to 1,505 um, y 1,243 to 1,245 um.
Routed wire 7.998 m, 655,103 vias.

Route repair, clean and hold
----------------------------

The route-repair stage's extraction read setup -0.459 ns (the ``rst_n``
bypass bound at ``_80913_/A1``: its input delay alone reaches 10.207 ns),
register paths -0.448 ns (``candidate_kind[41]`` clocked at 5.226 ns to
``offer_index[0]`` at 4.080 ns), hold -0.235 ns, 499 slew and 2
capacitance pins; with 9 violations the stage passed the route through.

The clean stage routed the 14 signal nets that the nine cite (one clock
net held), then 19 and 27 with the cited held nets freed: 11 violations on
them each time, so the input stands (919 s).

The hold stage put 23 delay cells before 23 endpoints under 20 ps (the
worst ``entry_home[186]/SCD`` at -0.235 ns; the others between -0.022 and
+0.019 ns), 17 of them on held wires and none on a clock tree's; its held
route left 23, 16 and 6 router violations on 81, 98 and 108 nets and kept
the last. Its second pass found no endpoint under the margin (worst
+0.024 ns). Its extraction then read setup -0.458 ns (total -2.323 ns),
497 slew and 2 capacitance pins. The stage took 1,673 s.

Trials left out of the flow
---------------------------

- Diodes on the routed wires with a held route (scratch, on the detailed
  route's database, one round on two threads): ``repair_antennas`` put
  2,269 diodes on the 542 nets; after six legalizations 1,930 met held
  li1 or met1 wires (92 a clock tree's), and the scratch route of the
  nets that they freed stood at 48,831 violations two thirds into its
  first round, so it was stopped.
- Setup repair by sizing on the clean stage's route (``repair_timing``
  without buffering or cloning, then a held route;
  ``flow/trials/route_setup.tcl``): 22 cells resized, 155 nets routed (81
  freed by wires under them), 57 router violations on them after the
  first route against the input's 9, so it was stopped.

Sign-off of the base
--------------------

``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=9`` at commit
caf1cc2: SIGNOFF FAIL with 22 checks passed. The one failure is the
pending DRC row, which named both revisions while the base's DRC is now
clean ("nothing fails under the pending row"); the row now names
``mcs_eco`` alone, and the base was not signed off again after that
change. Open: routing, antenna, LVS, slack, clocks, electrical.

=============================================== ================= =================
Figure (sign-off)                               run24             run25
=============================================== ================= =================
Router violations                               77                10 (8 met1, 2 met2
                                                                  shorts)
DRC results                                     6                 0
LVS shorts                                      17                7
Antenna nets                                    1,297             543
Setup at ss, worst (reset bypass bound)         -0.430 ns         -0.449 ns
Setup at ss, register paths                     -0.179 ns         -0.266 ns
                                                                  (``candidate_kind
                                                                  [15]`` to
                                                                  ``offer_index[0]``)
Hold, ff / tt / ss                              +0.036 / +0.055 / +0.023 / +0.031 /
                                                +0.187 ns         +0.044 ns
Removal of ``rst_n`` in ``shift`` (ss)          -0.091 ns         -0.032 ns
Pins over slew / capacitance at ss              58 / 1            510 / 2
Clock-pin slew at tt                            302 ps (1,655)    304 ps (1,744)
Port spread, func                               0.622 ns          0.614 ns
Power                                           117.71 mW         117.77 mW
Wire length                                     7.954 m           7.998 m
=============================================== ================= =================

The route is the cleanest this block has had: ten router violations, no
DRC result and seven LVS shorts, against run24's 77, 6 and 17, and 543
antenna nets against 1,297. Four figures are worse than run24's. The slew
pins rose from 58 to 510 (worst ``u_seek_table.u_copy0.u_macro/wmask0[3]``
at 1.698 ns, then ``ANTENNA_2219/DIODE`` at 1.647 ns): the global-route
stage puts its 4,334 diodes on after its electrical repair, so that repair
never saw their load. The clock pins over 150 ps at tt rose from 1,655 to
1,744; 80 of those diodes sit on 66 of the 1,576 nets that feed clock pins
(counted on the final database), which the repair also puts on clock
nets. Register paths are at -0.266 ns against -0.179 ns; on this path the
launch register is clocked 1.15 ns after the capture register (5.226 and
4.080 ns in the route-repair stage's extraction). The reset bypass bound
is at -0.449 ns against -0.430 ns: its input delay counts from the
reference register that sign-off picks, here ``entry_home[793]`` clocked
at 4.897 ns through queue entry 23's gated tree (run24's
``entry_length[95]`` at 4.879 ns). None of these was repaired: a repair
needs the global-route stage again, with the diodes before its electrical
repair and none on clock nets, and the detailed route after it (about
five hours), which did not fit the session.

GDS antenna check of the base
-----------------------------

``make check-gds-antenna`` on the final GDS (4 jobs, 4 threads): 1,784
failing gates on 1,776 gate polygons (294 met1, 148 met2, 1,326 met3, 14
met4, 2 met5; no cut). ``scripts/antenna_names.tcl`` names each, and every
one is on a pin that check_antennas also rates over its limit; the GDS
shows no failure of its own on this layout. The supply-net gates that the
earlier deck failed (below) pass on the line of the PWL's last segment.

Supply nets in the GDS check
----------------------------

On the detailed route's database, streamed in a scratch folder, the deck
of commit f11425a had failed 1,854 gates, 62 of them on pins that
check_antennas did not rate over. Probing the met4-stage net under each
of those gates (a KLayout script on the same connectivity) found all 62 on
the two supply nets: one net of 22 gates (the SRAM periphery under
``u_band_table``'s ``addr0[5]`` and ``addr1[8]`` pins, and internal gates
of three north-edge flops) with 254,221 diffusion shapes (66,071 um2) and
a met4 ratio of 17,565, the other of 20 gates (ten port buffers) at 59,587
on met4 and 883 on via4; each net spans the die. The deck held the limit
at the PWL's last ratio (11,600) past its last point (22.5 um2), which no
signal net reaches. The kit's PWLs rise on one line from their third
point to their last, so the limit now follows that line past it (commit
db50c99, with two test layouts at 30 um2 of diffusion); on the same GDS
the check then fails 1,792 gates, each also over by check_antennas.

The ECO on run25's base
-----------------------

``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` at commit
caf1cc2 (``ECO_THREADS`` 4). The ECO stage placed its 83 cells with none
on a clock tree's wires and routed 488 nets: 204 router violations on
them by the router's count (run24's first route: 86 on 462). It buffered
33 ``dout`` nets at their pins (17 in run24); after twelve legalizations
``eco_dout_buffer_dout_32`` still stood on the clock net
``clknet_3_4_0_u_queue.g_entry[22].u_arrive_gate.gated_clk``, which was
therefore routed again; that route left 113 violations on 203 nets. Three
sizing passes followed (14, 4 and 2 cells; routes of 89 and 20 nets left
89 and 34). The antenna round found 39 of its routed nets over the ratio
with 48 pins unprotected; after legalization six of the 48 diodes still
met clock wires and were removed, and the route of 175 nets left 226
violations; six nets still break the rule. One more round buffered two
``dout`` nets, and the hold pass added one delay cell
(``entry_home[739]/D`` at +0.019 ns). By the flow's reading the ECO's
cells end with a worst setup slack of +0.182 ns (``eco_seek_mux_0_8``;
run24 -0.129 ns) and the ``dout`` nets at 25.70 fF at worst. It added
161 cells, 119 of them other than diodes (42 diodes).

On its final route 7 of the 691 nets that it routed break the antenna rule
by ``check_antennas``. ``make eco-held-wires`` passes (572 base nets
routed by the ECO, 119 added, every other net with the base's wires), and
``make eco-scan-shift`` shifts 8,782 flops in eight chains with no
mismatch in 2,054 bits.

Sign-off of ``mcs_eco``
-----------------------

SIGNOFF OPEN with 23 checks passed; open: routing, antenna, DRC, LVS,
slack, clocks, electrical. Sign-off counts 119 instances added and none
moved, and ``make eco-dout-load`` reads no seek-copy ``dout`` pin over
27.56 fF (worst 25.70 fF at ``u_copy1`` ``dout1[14]``).


=============================================== ================= =================
Figure (sign-off)                               on run24          on run25
=============================================== ================= =================
Setup at ss, worst                              -0.443 ns (reset  -0.492 ns
                                                bypass bound)     (``u_select.
                                                                  transfer_q`` to
                                                                  ``u_lane0.
                                                                  prefetch_target_q
                                                                  [7]``)
Reset bypass bound                              -0.443 ns         -0.446 ns
Setup into ``offer_index[0]``                   not read          -0.347 ns
Hold, ff / tt / ss                              +0.035 / +0.055 / +0.023 / +0.023 /
                                                +0.182 ns         +0.026 ns
Removal of ``rst_n`` in ``shift`` (ss)          -0.089 ns         -0.029 ns
Router violations                               166               292
DRC results, LVS shorts                         18, 46            23, 80
Antenna nets                                    1,270             540
Pins over slew / capacitance at ss              69 / 0            580 / 1
Clock-pin slew at tt                            302 ps (1,650)    304 ps (1,741)
Port spread, func                               0.626 ns          0.621 ns
=============================================== ================= =================

The worst setup path runs through two base nets that the ECO's held
routes freed and routed again (both in its list of routed nets):
``net13421``, driven by ``wire13422``, now loads it with 408.8 fF, and
``net1527`` gives ``wire1528`` 297.0 fF and 1.29 ns of delay; in the base
the same endpoint has +0.130 ns. Of the 292 router violations, 248 are
met1 and met2 shorts, four of them with VDD; sign-off's LVS reads 80
shorts, one of them joining two signal nets to VDD. Against the figures
that the write-pricing revision must keep (run23's: setup -0.437 ns, 154
router violations, 13 DRC results, 43 LVS shorts, removal -0.085 ns), only
the removal is met (DRC: 6 m1.2, 10 m2.2, 3 m2.7, 1 m3.2, 3 m4.2). Run25 is recorded and not adopted; run24 stays the
adopted build.

``make eco-gds-antenna`` on ``mcs_eco``'s final GDS: 1,764 failing gates on
1,756 gate polygons (294 met1, 142 met2, 1,312 met3, 14 met4, 2 met5),
every one on a pin that check_antennas also rates over its limit. The
measurement that the issue reported on ``mcs_eco`` of commit 0ddf3c5
(``pointer_value[21]/SCE``, 537 on met1) is of a layout that no longer
exists; on this one the ``pointer_value`` registers' only failing pin is
``pointer_value[12]/SCD`` (898.69 on met1), which check_antennas rates the
same.

Not measured
------------

The base was not signed off again after its pending DRC row was narrowed
to ``mcs_eco``.
