Run run9: repair on the routed database of an unconverged route
===============================================================

``make final`` (``FLOW_CPUS=0-11``, ``ROUTE_ALLOW_OVERFLOW=1``) at commit
bfffa1f, then ``make signoff SIGNOFF_FLAGS=--record`` at commit f4177b5 (the
ECO script with the measured dout rounds). The stages up to the tree came
from the rebuild of commit 4354966 (run5's placement and run6's tree, see
the README), so global and detailed routing ran again from them.

The change: the route repair stage had waited for a clean route, and no
run since run4 had one, so no repair after detailed routing had ever run.
Commit bfffa1f let it repair a route with violations and legalize only the
new and resized cells, every other cell locked where it was routed.

Global and detailed routing
---------------------------

Both equal run8's figure for figure: overflow 129 in 32 gcells, setup
-3.710 ns before and -1.252 ns after repair on the global-route estimate,
hold +0.100 ns, and router violations by round 113,493 ... 1,326 and 1,022
on 12 threads (85 min). Routing repeats exactly at a fixed thread count.

Repair on the routed database
-----------------------------

From ``build/mcs/route/repair.log`` (the flow's own extraction, one rule set
for both corners):

============================================== ================ ================
Figure                                         Before repair    After repair and
                                                                reroute
============================================== ================ ================
Setup at ss                                    -2.637 ns        -5.063 ns
Total negative slack                           -88.461 ns       -194.746 ns
Hold                                           -0.005 ns        +0.030 ns
Slew / capacitance violations                  597 / 15         451 / 45
Router violations                              1,022            632
============================================== ================ ================

The electrical repair resized 491 cells and added 19 buffers; setup repair
(sizing and pin swaps) resized 492 more and swapped pins on 138, reaching
-2.075 ns on the old wires; hold repair added 15 buffers. 931 cells were
legalized (largest move 51.4 um) and 2,764 nets routed again. The router's
rounds read 29,694, 7,795, 6,744, 3,145, 2,276, 1,895, 1,756, 1,648, 1,571,
1,479, 845 and 632 violations (64 min): 410 of the 632 in the EM0/EM1 mouth
box, 423 on met1 and 177 on met2, 514 shorts.

The repair sized each net for its old wires, and the router then laid many
of the 2,764 nets again far longer in the crowded bands. The worst path of
the stage's report ends at ``iss_data[23]`` through ``wire14464``, a
``clkbuf_1`` of the electrical repair that drives 0.21 pF with 3.8 ns of
slew over a net routed round from (2,545.6, 628.3) to (2,589.3, 462.4) um;
``input49``, resized from ``buf_4`` to ``buf_6``, drives a net whose routed
length grew to 4.6 times run8's.

Sign-off of the base
--------------------

================================================ ============== ==============
Figure (sign-off)                                run8           run9
================================================ ============== ==============
Setup at ss (func)                               -3.243 ns      -6.731 ns
                                                                (``lane_index[2]`` to
                                                                ``u_select.final_index_q[1]``,
                                                                297 endpoints)
Output setup at ss                               met            -4.235 ns
                                                                (``iss_data[5]``)
Hold, worst corner                               +0.035 ns      +0.032 ns (ff)
func recovery, rst_n to its synchronizer         -0.075 ns      -0.084 ns
Clock-pin slew at tt                             716 ps         726 ps
Port-register spread in shift (ss)               1.723 ns       1.748 ns
Pins over the slew limit at ss                   906            604 (worst 8.434 ns)
Pins over capacitance at ss                      9              38 (worst 1,075 fF)
Router violations (sign-off's count)             970            589
DRC results                                      156            82
LVS shorts                                       104            71
Antenna nets                                     1,582          1,581
Power on the workload, static IR drop            118.67 mW,     118.87 mW,
                                                 0.534 %        0.535 %
================================================ ============== ==============

SIGNOFF OPEN with 22 checks passed, the same seven open. The repair
took the router's violations, DRC and LVS down by two fifths, but every
timing and electrical figure except the count of slew pins got worse, so
commit 0adca2c sets the stage back to passing a dirty route through, and
the latest build stays run8. A repair after routing needs a route that
converges first, or a repair that sizes for the route it will get (the
repair's buffers from the smallest sizes up were not kept off).

Revision mcs_eco on run9's base
-------------------------------

``make signoff`` ran the ECO (``ECO_THREADS=4``) with the measured dout
rounds: 15 dout nets buffered after the first route (103 instances), then
65 diodes in the first antenna round and none more in the second, 168
instances in all, against the issue's 150. Sign-off's ``cells_added`` (88
cells and 15 buffers: it leaves diodes out) reads 103 and passes its goal;
this project counts every instance. The last dout round then added nothing
(it printed the spent budget for SP0 ``dout1[11]``, 28.02 fF on the flow's
extraction, and six more), and ``make eco-dout-load`` on sign-off's ss
extraction read 4 of the 128 pins over 27.56 fF, the worst 29.03 fF at SP0
``dout1[11]`` (run8's ECO: 7 over, 38.38 fF). Commit 0adca2c now holds the
diode rounds within the 150 instances too, so that the dout rounds keep
their share. On run8's base the same script had needed 30 diodes (run
eco-r8, trial ecot).

The ``mcs_eco`` sign-off is SIGNOFF OPEN with 23 checks passed (frozen,
equivalence and goals among them): setup -6.736 ns, hold +0.031 ns, 674
router violations, 95 DRC results, 103 LVS shorts, 1,564 antenna nets, 671
slew pins at ss, power 119.10 mW, IR drop 0.538%.
