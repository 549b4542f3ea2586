Run eco-held: the ECO routed with every other net held, on the run3 base
========================================================================

``make eco-rtl eco-synth eco-final OUT=build/run3 ECO_OUT=build/eco-held
ECO_BASE=build/run3/route/mcs_repaired.odb FLOW_CPUS=11-14``, with the new
defaults ``ECO_ROUTE_ITERATIONS=16``, ``ECO_ANTENNA_ROUNDS=1`` and
``ECO_THREADS=4``. The base is the repair stage's output of run3, which still
holds 12,022 router violations. The edit itself is the one of run eco-trial:
73 cells, none of the base's moved, and the CONTROL[1] register on chain 3.

Cause and fix
-------------

In run eco-trial the router read the whole database, so it ripped up and
rerouted every violation of the unconverged base (about 47,700 nets), and it
stopped on base wires that it could not read back (DRT-1010). The stage now
routes in a second OpenROAD session (``flow/lib/eco_route.tcl``) that reads
a DEF of the patched database. There every net that is not to be routed
becomes special wiring, shape by shape, so the router keeps it as fixed
metal and never reads it as a route. The wires that cross sessions go
through DEF text (``flow/lib/eco_wires.tcl``), and the stage writes the
routed nets' new wiring into its own database, whose other wires it never
touches. The DRT-1010 nets are now simply held.

Two further steps were needed to make the route usable. The global router
does not count special signal wiring, so each held segment is an obstruction
while it runs and is removed before detailed routing. A held wire on li1 or
met1 over a new cell sits on that cell's pins, which the router can neither
reach nor move, so such nets are routed again too. In the first trial 557 of
the 1,295 violations lay inside new cells, and none did after this step.

The diode loop now runs. It puts a diode beside each violating pin (the
``Pin:`` entries that check_antennas marks VIOLATED), not at every sink, and
never a second one at the same pin, and the diodes are routed in by the same
held route. A round took 6 to 8 minutes, so one round is the default.

Results
-------

============================================ ===================== =====================
Figure                                       eco-trial             eco-held
============================================ ===================== =====================
Base (router violations)                     pad-route (19,324)    run3 (12,022)
Nets given to the router                     897 (221 changed,     435 (221 changed,
                                             676 stripped)         214 over new cells)
Nets the router reworked                     about 47,700          435, then 203
Router violations on the routed nets         2,071,687 after the   97 after 16 passes
                                             first pass            (111 on the antenna
                                                                   round's 203 nets)
Base nets with other wires than the base     every layer changed   455, all routed on
                                                                   purpose
Nets outside the routed list, word for word  not compared          66,842 of 66,842
Routed nets breaking an antenna rule         189, no diodes        46, then 13 after
                                                                   53 diodes
Cells added (stage, sign-off)                73, 73                126, 73
ECO stage time                               16 min 52 s           15 min 30 s (930 s)
Detailed routing                             917 s                 326 s and 304 s
============================================ ===================== =====================

The scratch session's peak memory was 4.5 GB. Sign-off's ``cells_added`` figure does not count the
53 diodes, and its ``nets_rerouted`` is 525.

The stage's log::

   eco: 221 nets to route
   eco_route: 435 nets to route (214 with wires over new cells), 66935 nets held (0 with patches), in 35 s
   eco_route: global route in 100 s
   eco_route: detailed route in 326 s
   eco: route, 435 nets routed in 483 s, 97 router violations on them (97 in the report)
   eco: antenna check 1, 46 routed nets violate, 53 pins without a diode
   eco: antenna_1, 203 nets routed in 380 s, 111 router violations on them (111 in the report)
   eco: antenna check 2, 13 routed nets violate, 11 pins without a diode

The steps to the route were tried on the 221 changed nets of the first
stage run, each session standing alone on the same DEF:

================================================= ========== ================
Scratch route                                     Violations Detailed route
================================================= ========== ================
Held nets only, 8 passes                          1,295      344 s
Held segments as global-route obstructions        866        197 s
Nets over new cells routed again (435 nets)       165        236 s
The same with 16 passes (this run)                97         326 s
================================================= ========== ================

Held wires
----------

``scripts/compare_wires.py`` compares every base net outside the stage's
``routed_nets.txt`` with the result, opcode and data word for word, and the
special nets box for box::

   compare_wires: 66842 nets with wires held word for word, 4 without wires in both
   compare_wires: 2 special nets compared box for box
   compare_wires: 455 base nets routed by the ECO, 73 nets added, 0 removed
   compare_wires: PASS, every net outside the routed list has the base's wires

On a copy of the result in which the last point of ``_00000_`` was moved by
10 nm, it fails (exit 1)::

   compare_wires: changed _00000_
   compare_wires: FAIL, 1 nets outside the routed list have other wires

Sign-off
--------

``signoff run`` with a copy of ``signoff/mcs_eco.toml`` whose files point at
``build/eco-held`` and whose ``[frozen] start`` is ``build/run3/final/mcs.odb``
(``--only frozen,goals,equiv``): equiv passed (6 of 6) and frozen passed
(7 of 7). Goals failed, because four of its six goals take figures from the
bench and placement checks that were left out, while ``cells_added`` (73)
and ``cells_moved`` (0) passed. With ``bench`` and ``placement`` added, all
five checks passed, goals 7 of 7.

What failed or was not checked
------------------------------

The routed nets still carry 97 router violations from the first session and
111 from the antenna round (Short and Metal Spacing on met1 and met2, against
held wires). The database as a whole was not checked for violations, so
violations of a routed net that the antenna round held again are not counted
again. Thirteen routed nets still break an antenna rule after one round,
among them ``eco_write_pricing_next``, ``eco_control_read`` and the clock
net ``clknet_3_4_0_u_queue.g_entry[14].u_arrive_gate.gated_clk``, which was
routed again because its wire crossed a new diode. A trial with three rounds
brought the count to 13 and then 7, but took 26 minutes and was stopped in
its third round. Of the 455 base nets with new wires, 148 are nets that the
edit changed and 307 were routed again because their wires crossed new cells.
They are changes too, and their timing was not checked. Timing,
routing, antenna, DRC and LVS checks were not run on this result, and the
net of a pin without access (DRT-1231) would be freed and the route run
again, which this run did not need.
