Run run5: repair on the global route, and the box repair
=========================================================

``make final`` with ``ROUTE_ALLOW_OVERFLOW=1`` and ``FLOW_CPUS=0-13`` (14
routing threads) on a new machine whose build folder started empty. The base
stages through the tree ran on the inputs of commit 7cbc0b4, which are
run4's, and gave run4's figures again (placement repair -3.191 ns, setup
-0.037 ns after the tree stage's repair, shift-mode hold -0.804 ns on the
reset ports' nets, which that stage leaves alone). What changed from run4:

- commit bfdfd33: the global-route stage repairs slew, capacitance, setup and
  hold on the global-route estimate also where a diagnostic run lets overflow
  stand, where run4 had skipped it;
- commit 6e52524: the incremental global routes after that repair pass
  ``-allow_congestion`` in such a run. The first try of this run stopped there
  with GRT-0232 after 26 minutes;
- commits 7cbc0b4 and 98a4cd1: a box repair after detailed routing.

Global routing and its repair
-----------------------------

The first global route is run4's: 112 overflow in 31 gcells, each one track
over, at the same three cuts (above EM2's west end at x 2,546 um, below the
EM0/EM1 pair channel at x 724 um, and south of the lane channel at x 1,938
to 2,166 um). The repair on it then ran (``build/mcs/route/global.log``):

.. code-block:: text

   route: before repair, wns -3.903 ns, hold -0.837 ns, 1099 slew and 12 capacitance violations
   [INFO RSZ-0039] Resized 682 instances.
   [INFO RSZ-0038] Inserted 405 buffers in 429 nets.
   [INFO RSZ-0059] Removed 67 buffers.
   [INFO RSZ-0045] Inserted 135 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 735 instances: 734 up, 1 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 134 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 666 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   route: wns -2.011 ns, tns -83.225 ns
   route: hold 0.059 ns

================================================ ============== ==============
Figure on the global-route estimate (ss)         before repair  after repair
================================================ ============== ==============
Setup                                            -3.903 ns      -2.011 ns
Hold (ff)                                        -0.837 ns      0.059 ns
Pins over the slew limit                         1,099          161
Pins over the capacitance limit                  12             2
================================================ ============== ==============

The stage printed "0 gcells overflow" after each incremental route. That
figure is false: the incremental router writes no congestion report and
prints no overflow table, and it warned GRT-0115 (finished with congestion)
after both routes, while the stage counted the missing report as none. The
check is mended after this run (see below); the overflow that the incremental
routes left is not known.

The 161 slew pins that remain are mostly the inputs of the setup repair's own
rebuffer cells (the worst 2.70 ns at ``rebuffer13789/A``), since
``repair_timing`` ran after ``repair_design``.

The worst setup path after repair runs from ``lane_index[2]`` to
``u_select.candidate_index[24]`` (-2.011 ns). Its launch clock arrives at
5.420 ns and its capture clock at 3.835 ns, so 1.585 ns of the miss is clock
skew. The lane registers hang on the gated lane clock, behind
``clock_gate_feed12270`` (0.452 pF, 0.791 ns), a delay cell
``clock_delay12334`` (``clkdlybuf4s15_1``, 0.706 ns), the lane clock gate and
four tree levels, of which ``clkbuf_2_1__f_lane_clk`` drives 0.573 pF with an
input slew of 0.861 ns (0.834 ns). The capture register sits on an ungated
``clk_regs`` leaf. The tree stage balanced these branches on the placement
estimate; on the global route the lane branch is about 1.6 ns late.

Detailed routing
----------------

================================================ ============== ==============
Figure                                           run4           run5
================================================ ============== ==============
Setup on the global-route estimate (ss)          -3.903 ns      -2.011 ns
Router rounds                                    11             11
Router violations after the last round           639            845
Detailed routing time                            61 min         70 min
Routed wire length                               8.63 m         8.64 m
================================================ ============== ==============

The violations by round were 112,926, 70,755, 64,005, 21,327, 11,219,
8,267, 6,935, 5,790, 4,615, 3,236, 1,597 and 845. Of the last, 651 are
shorts, 192 metal spacing and 2 cut spacing; 653 lie on met1 and 186 on met2.
They gather again at the mouth of the EM0/EM1 pair channel: the box repair's
tiling (tiles of 40 um holding ten or more) found

.. code-block:: text

   box: 645 violations in x 660 to 860 um, y 500 to 860 um
   box: 25 violations in x 2540 to 2620 um, y 100 to 180 um
   box: 49 violations in x 1900 to 1980 um, y 20 to 180 um
   box: 50 violations in x 1460 to 1540 um, y 1220 to 1300 um
   box: 17 violations in x 780 to 860 um, y 500 to 580 um
   box: 5 boxes hold 786 of 845 violations

Box repair
----------

The first box repair (commit 7cbc0b4) legalized the 2,390 standard cells in
the boxes again with three sites of padding on each side, took the wires off
the 2,881 nets whose pins moved or that a boxed violation cites, and routed
them again with every other wire held. Its rounds found 71,559, 34,767,
30,927, 22,563, 20,536, 19,627 and 19,137 violations, against 845 before,
and the stage was stopped in its eighth round. Held wires of nets that cross
a box without a pin in it run over cells that moved under them, which would
explain that start; the first round's report was not read. The box repair
now also takes the wires off every net whose pins span a box, and it keeps
the routed database unchanged when the count does not fall (commit 98a4cd1).

The second box repair took the wires off 4,817 nets (2,760 with moved pins,
121 cited, 1,936 spanning a box). Its rounds found 83,417, 37,439, 33,217,
24,206, 21,377, 20,161, 19,247, 18,799 and 18,407 violations, close to the
first try's, and the stage was stopped in its tenth round, so the run ends at
the route stage. That points away from the held wires and at the
re-legalization itself, which moved 2,390 cells with three sites of padding
in a region that the placer had already filled. The box repair is now off by
default (``box_repair`` in the route setup, commit 4da8c05), so the stage
passes the routed database through.

Sign-off
--------

The base's sign-off ran on the route stage's output, ahead of the box
repair: ``flow/lib/final.tcl`` and ``scripts/stream_gds.py`` wrote its final
database and GDS into a scratch folder, and ``signoff run`` ran on a scratch
copy of ``signoff/mcs.toml`` whose two layout files point there (run trial5,
``-j 7``, signoff 1.6d, both modes at ss, tt and ff). Its verdict was SIGNOFF
FAIL with 19 checks passed: the ten open classes are all on the pending list,
and the record check failed since ``runs/signoff.csv`` still held run4's
figures (setup -6.148 ns, hold -1.625 ns). The same configuration was then run
again with ``--record`` (run trial5r, ``-j 14``), which wrote run5's figures
into ``runs/signoff.csv`` and gave SIGNOFF OPEN with 19 checks passed and the
same ten classes open. The project's scan-shift check
passed on the same final netlist (8 chains, 8,781 scan flops, 2,048 bits
compared, no mismatch).

======================================== =================== ===================
Check                                    run4 (mcs)          run5 (trial5)
======================================== =================== ===================
Verdict                                  OPEN, 18 passed     OPEN, 19 passed
Setup at ss (func)                       -6.148 ns           -5.060 ns
Setup endpoints missing at ss            n/a                 420 of 18,073
Hold                                     -1.625 ns at ss     -0.004 ns at tt
Shift removal of the reset synchronizers -0.641 ns           -0.641 ns
Clock-pin slew at tt                     1,583.7 ps          1,535 ps
Slew pins over at ss                     2,434               1,035
Capacitance pins over at ss              62                  8
Antenna nets                             1,657               1,550
Sign-off router violations               639                 776
LVS shorts                               60                  94
Nets with partial parasitics at ss       91                  96
======================================== =================== ===================

The worst slew pin is
``rebuffer13789/A`` at 5.35 ns, the input of a buffer that the setup repair
on the global route added after the electrical repair; the worst routed path
is the global route's, 3 ns worse on the extracted wires, with the same late
lane clock. Hold is met at ss and ff for the first time.

The power and IR checks stop as in run4, on "pin cpl_data[29]:12 not found"
(STA-1652) while reading the extraction. That is not an open route: the net
``cpl_data[29]`` runs from ``output297/X`` to its pin on met2 and ends inside
the pin (``axi_rdata[0]`` likewise, at y 1,373.26 um in a pin from 1,373.115
to 1,373.600 um). Its section in the SPEF has the nodes 8 and 14 and the
port, while a coupling entry of another net names its node 12. The cause of
that mismatch is not found yet.

Mended after this run
---------------------

Commit 4da8c05, not yet run:

- the incremental global routes are judged by the router's GRT-0115 warning,
  which a diagnostic run lets stand and ``make signoff`` stops on, and the
  first route stops when that warning and its congestion report disagree;
- the electrical repair runs again after the setup repair on the global route,
  for the 161 slew pins at the setup repair's own buffers;
- the box repair is off.

Not done
--------

The ECO was not rerun on run5's base, and neither the hand-off views nor the
``--release`` runs were made, since the box repair held the flow past the
session's time. The late lane clock branch and the shift-mode removal of the
reset synchronizers are read but not yet worked on. The repair on the routed database did not run, as the route
is not clean.
