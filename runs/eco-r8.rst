ECO trial eco-r8: the seek-word muxes by the macro pins (review item R8)
=======================================================================

Review item R8 holds each seek copy's ``dout`` pin to its Liberty limit of
27.56 fF after the ECO. On release 1.0, 15 of the 128 pins were over (worst
37.89 fF at SP0 ``dout0[19]``, ``make eco-dout-load``). Each lane bit's
mux stood midway between its low and high pins, or, where the lane's path
leaves the low half behind a repair buffer, at that buffer. In the second
case the high half ran from its pin, about 97 um away along the face, to the
buffer's place; on SP0's ``dout0`` the high halves also feed the read-back
flops (``seek_rdata``), so those nets came out at 31 to 38 fF.

Both trials ran ``make eco-final`` (``FLOW_CPUS=12-14 ECO_THREADS=3``) on
run6's routed base (``build/mcs/route/mcs_repaired.odb``), then
``signoff run signoff/mcs_eco.toml --only parasitics`` and the loads of
``scripts/dout_load.tcl``'s kind on its ss SPEF.

=========================================== ========= ============ ============ ===============
Placement of the muxes                      Instances Pins over    Worst pin    Router
                                            added     27.56 fF                  violations on
                                                                                the ECO's nets
=========================================== ========= ============ ============ ===============
release 1.0: midway, or at the repair       127       15           37.89 fF     128
buffer (commit d631406)
a buf_2 on every high half that feeds       150       4            32.40 fF     137
other cells, the mux at the low pin
by the high pin behind a repair buffer; a   132       5            30.49 fF     149
buf_2 on the high half only where both
halves feed other cells (commit 067968a)
=========================================== ========= ============ ============ ===============

The flow takes the third form: it leaves 18 instances of room under the goal
of 150, where the second reached the goal exactly. What stays over is the
midway case on SP1 (``dout0[21]`` 30.49 fF, ``dout0[19]`` 29.54 fF,
``dout0[18]`` 27.73 fF, each with an antenna diode of the ECO on it) and
SP0 ``dout0[19]`` and ``dout0[24]``, whose read-back branch alone is long.
R8 is not closed: it needs a buffer at every pin that the ECO touches (up to
128 more instances, over the goal) or shorter ECO routes at the pins. 14 ECO
nets still break the antenna rule after the second diode round.

On run8's base
--------------

In ``make signoff`` on run8's routed base (``ECO_THREADS=4``), the same
form added 88 cells and 30 diodes (sign-off's ``cells_added`` is 88, moved
0), 8 of the seek-word bits with a buffered high half, and left 7 of the
128 ``dout`` pins over 27.56 fF, the worst 38.38 fF at SP1 ``dout0[23]``
(``make eco-dout-load``), a midway mux whose routed branch ran long. The
placement rule lowers the count on both bases but does not bound the
routed length of a branch, so R8 stays open.

Buffers by the pins, sized on the route (trial ecot)
----------------------------------------------------

Commits 7d30189 and the one after it take the load of every seek-copy
``dout`` net from the route itself: the ECO saves its database, extracts it
in a session of its own (``rcx_patterns.rules``, slow corner) and gives
each net over 24.0 fF a ``buf_2`` in front of its pin that drives the
net's other loads, so that the pin keeps only a stub. The bar is the limit
of 27.56 fF times 0.87: on the 128 ``dout`` nets of run8's ECO this
extraction read 0.88 to 1.04 times sign-off's ss figure (mean 0.96). The
round runs once after the first route and again after the diode rounds.

The trial ran ``make eco-final`` (``FLOW_CPUS=12-14``, ``ECO_THREADS=3``)
on a copy of run8's routed base, with the two rounds of commit 7d30189;
loads are this flow's extraction, not sign-off's (no sign-off ran on it):

================================================ ==================
Step                                             Figure
================================================ ==================
Nets over 24.0 fF after the first route          18 (buffered)
Loads of those 18 after buffering                4.65 to 12.45 fF
Nets over 24.0 fF after the diode rounds         8 (buffered), up
                                                 to 26.48 fF from
                                                 22.81 before them
Worst after the last route                       27.99 fF (SP1
                                                 ``dout1[19]``, 21.08
                                                 fF before it), 2
                                                 nets over 24.0 fF
Instances added                                  144 (88 cells, 30
                                                 diodes, 26 buffers)
================================================ ==================

Each routing round lengthens some neighbouring ``dout`` nets, so the flow
now repeats the last round up to three times, until one buffers nothing,
and stops adding buffers at the 150 instances of the goal (the commit
after 7d30189). The trial stopped at its last measurement, after the loads
above were written: the first form of the measurement's guard, a least load
of 5 fF, took the buffered stub of 4.65 fF for a missing extraction. The
guard now asks for wire capacitance on every net; on a scratch session that
reads no parasitics it stops at the first net, SP0 ``dout0[0]``.

The flow's form on run8's base (trial ecot2)
--------------------------------------------

``make eco-final`` at commit 0adca2c (the last dout round repeated, diodes
within the 150 instances) on the same copy of run8's base, ``FLOW_CPUS=8-14``
and ``ECO_THREADS=6``: 18 dout nets buffered after the first route, 30
diodes, then 8, 2 and 0 buffers in the last rounds, 146 instances in all
(88 cells, 28 buffers, 30 diodes). The flow's extraction then read every
``dout`` net at or under 23.78 fF, none over the 24.0 fF bar. No sign-off
extraction was made of this database, so R8 is not closed by it: the bar
allows for sign-off reading up to 1/0.87 of this figure, and on run9's base
sign-off read SP0 ``dout1[11]`` at 1.04 times the flow's 28.02 fF.

Sign-off of the flow's form on run8's base (run eco-r8c)
---------------------------------------------------------

``make final`` at commit 5272f41 restored run8's routed base (the route
repair stage passes the route through), and ``make signoff-eco
SIGNOFF_JOBS=6`` then ran the ECO on it and signed off ``mcs_eco``. The ECO
stage took 56 minutes and repeated trial ecot2 step for step: 18 ``dout``
nets buffered after the first route, 30 diodes, 8, 2 and 0 buffers in the
last rounds, every ``dout`` net at or under 23.78 fF by the flow's
extraction.

Sign-off's extraction, as read by ``make eco-dout-load``::

    dout_load: 128 pins, worst 24.90 fF at u_seek_table.u_copy1.u_macro/dout1[23], 0 over 27.6 fF

and sign-off's capacitance check names no seek-copy pin at ss, tt or ff
(its pins over 27.56 fF are the extent map's and band table's, the same
seven as in the base). R8 is closed on run8's base.

====================================== ============ ============
Figure (sign-off, ``mcs_eco``)         run8's ECO   eco-r8c
====================================== ============ ============
Seek-copy ``dout`` pins over 27.56 fF  7 (38.38 fF) 0 (24.90 fF)
Cells added (sign-off's count)         88           116
Instances added, with diodes           118          146
Checks passed                          23           24
Setup at ss, ``func``                  -3.758 ns    -3.733 ns
Router violations                      1,013        1,045
LVS shorts                             128          142
Antenna nets                           1,560        1,556
====================================== ============ ============

Two capacitance misses at ss belong to the ECO, as they did in run8's ECO:
``eco_lane_select_0/X`` loads 362.1 fF (limit 297.6 fF), since lane 0's
kind register stands about 900 um from its 16 muxes on this base and the
select drives the wire to the midway buffer, and ``candidate_alloc[24]/Q``
loads 557.5 fF (limit 365.3 fF), a net that the ECO's incremental route
took off and routed again with a detour (same pins and places as in the
base, where it is within its limit); that net also starts the worst setup
path and gives the worst slew pin (``_59628_/A1``, 2.882 ns). Two ECO nets
break the antenna rule (``eco_write_pricing_north`` and
``u_lane1.seek_word[3]``, six after run8's ECO). These stay open under the
electrical and antenna rows; the ECO does not yet repair the nets that its
route lengthens.

The select chain on run8's base (trial ecot3)
---------------------------------------------

Commit 340cdb5 drives each lane's write-half select through a buf_8 every
400 um of the way to its 16 muxes instead of one buffer halfway. ``make
eco-final`` ran it on run8's base into a build folder of its own
(``FLOW_CPUS=12-14``, ``ECO_THREADS=3``, 77 minutes), and its database was
signed off as ``mcs_eco`` in ``build/signoff/mcs_eco_t3`` (``signoff run
signoff/mcs_eco.toml -j 3``, SIGNOFF OPEN with 24 checks passed).

===================================== =============== ===============
Figure                                eco-r8c         ecot3
===================================== =============== ===============
``eco_lane_select_0/X`` (flow RC)     342.3 fF        125.6 fF
Worst seek-copy ``dout`` (sign-off)   24.90 fF        25.36 fF
Capacitance pins over at ss           9 (2 the ECO's) 7 (none the
                                                      ECO's)
Slew pins over at ss                  982             955
Worst slew pin at ss                  2.882 ns        2.556 ns
Setup at ss                           -3.733 ns       -3.915 ns
Cells added (sign-off's count)        116             118
Router violations                     1,045           1,069
LVS shorts                            142             135
DRC results                           161             165
===================================== =============== ===============

Lane 0's select (1,280 um from its muxes) took three buffers, lane 1's two,
lanes 2 and 3 one each. R8 holds with this form (``make eco-dout-load`` on
its extraction: 128 pins, worst 25.36 fF at SP1 ``dout0[22]``, 0 over 27.6
fF), and the ECO adds no capacitance miss of its own. Two faults remain with
the ECO's incremental route, which the trials show differ from run to run:
it routes base nets that meet the new cells again, and some come out with
detours (here ``net898`` from ``wire899`` at x 1,756 um to loads at x 2,420
um gives the worst slew pin, ``_55133_/A2`` at 2.556 ns; in eco-r8c it was
``candidate_alloc[24]/Q``, whose net was routed well here), and the router
left a met1 short between ``eco_write_half_gate_3`` and VDD at x 2,624 um, y
557.6 um, which LVS reports as the first of its 135 shorts. The worst setup
path starts at ``candidate_alloc[14]`` in the select, so the 0.18 ns against
eco-r8c lies in the rerouted nets, not in the ECO's cells.
