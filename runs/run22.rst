Run run22: the base rebuilt on the mended lone-entry offer, with its ECO
=======================================================================

Run run22 is the build of main's flow from an empty build folder on a new
machine: the RTL of commit 55f633c (the select loads the lone-entry offer
only while its entry is still the only offerable one), the detailed router's
rounds raised from eleven to sixteen (commit 65c335f), and run21's flow
otherwise. Made by ``ROUTE_ALLOW_OVERFLOW=1 FLOW_CPUS=0-11 make final`` (12
threads), then side by side ``make signoff-base SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 FLOW_CPUS=0-11`` and ``make signoff-eco
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 FLOW_CPUS=12-14``.

Why
---

The RTL change came from a failing test. After a head update whose next two
cycles take a standing destage move's beats, a read that waited for the move
becomes eligible in cycle 3, but the lone-entry source, registered a cycle
ahead, loaded the other read (the only offerable entry in cycle 2) at the end
of cycle 3, and it stood on ``iss_valid`` from cycle 4 until the pass result
replaced it in cycle 11. The pricing run now sends that sequence; on the RTL
before the change it fails (the dearer read offered in cycles 4 to 10), and
with the change the bench, mutants and coverage pass on both revisions. A
logic change needs a new base, and this machine's build folder was empty, so
the base was built from synthesis. The router's rounds were raised because
run20's were still falling at the eleventh (2,637, 1,705, 687, 192).

Flow
----

=================================== ===================== =====================
Figure                              run20 (run21)         run22
=================================== ===================== =====================
Synthesized cells, area             50,946, 390,994 um2   49,674, 386,249 um2
Tree stage: setup after repair      -0.261 ns             -0.563 ns
Global route: overflow              116 in 12 gcells      none
Global route: wire length           10.12 m               9.27 m
Global route: setup after repair    -2.483 ns             -0.910 ns
Detailed rounds, minutes            11                    16, 115
Router violations after them        192                   157
Further call (route-box stage)      90 (11 rounds)        81 (16 rounds,
                                                          57 minutes)
Routed wire length                  8.72 m                7.95 m
=================================== ===================== =====================

Violations by round: 104,307, 64,072, 59,836, 15,389, 7,032, 4,531, 3,304,
2,473, 1,840, 1,377, 581, 297, 201, 188, 186 and 161, then 157 in the
report; rounds 12 to 16 took about 12 minutes each and brought 297 down to
157. The further call went 158, 158, 158, 156, 156, 156, 150, 150, 150, 150,
109, 106, 106, 106, 106, 81. The stages took 41 minutes (placement repair),
22 (global route), 115 (detailed route) and 57 (route-box stage).

The global route has no overflow for the first time, with 8% less wire than
run20's, and its worst setup path after repair moved from the select's
running minimum to the seek copies' address (``u_select.transfer_q`` to
``u_seek_table.u_copy0.u_macro/addr1[0]``, -0.910 ns). The synthesized
netlist has 1,272 cells fewer than run20's for a two-term change in the
select; where the placement gained was not traced in this session.

Sign-off of the base
--------------------

SIGNOFF OPEN with 22 checks passed and the same seven open as run21
(routing, antenna, DRC, LVS, slack, clocks, electrical).

=============================================== ============== ===============
Figure (sign-off)                               run21          run22
=============================================== ============== ===============
Router violations                               84             77 (39 met1, 29
                                                               met2, 1 met3
                                                               shorts, 8
                                                               spacing)
DRC results, LVS shorts                         10, 12         6, 17
Antenna nets                                    1,421          1,297
Setup at ss, ``func``, register paths           -2.613 ns      -0.175 ns
                                                               (``candidate_
                                                               kind[15]`` to
                                                               ``offer_index
                                                               [0]``)
Setup at ss, ``func``, worst of all             -2.613 ns      -0.430 ns
                                                               (``rst_n`` to
                                                               the reset
                                                               bypass mux, 10
                                                               endpoints,
                                                               1.085 ns in
                                                               all)
Hold, worst                                     +0.023 ns      -0.021 ns at ss
                                                               (one endpoint,
                                                               ``offer_index
                                                               [0]`` to
                                                               ``entry_home
                                                               [186]/SCD``)
Removal of ``rst_n`` in ``shift`` (ss)          -0.304 ns      -0.091 ns (6
                                                               registers of
                                                               the issue unit)
Pins over slew / capacitance at ss              165 / 1        58 / 1
Clock-pin slew at tt                            1,098 ps       302 ps (1,655
                                                               pins over)
Port spread, func / shift                       0.622 / 2.688  0.622 / 0.802
                                                ns             ns
Power, IR drop                                  117.23 mW,     117.71 mW,
                                                0.526%         0.530%
=============================================== ============== ===============

Of the router's 77 at sign-off, 41 lie at the south end of the EM0/EM1
mouth (x 730 to 900 um, y 540 to 600 um) and 36 at the east end of EM1's
north face (x 1,500 um, y 1,240 to 1,250 um), the two places of run21's.
The reset bypass path: ``rst_n``'s 5.3 ns input delay counts from a register
clocked at 4.879 ns (``entry_length[95]``, a queue entry's gated branch),
against 4.385 ns in run20, and the input buffer reaches the bypass mux 0.25
ns later, so the 10 ns bound is missed by 0.430 ns. The worst slew pin is
``u_seek_table.u_copy0.u_macro/addr0[4]`` (1.261 ns at ss, limit 0.75 ns),
and one seek-copy ``dout`` pin of the base is over its capacitance limit
(``u_copy0`` ``dout0[4]``, 27.62 fF against 27.56 fF).

The ECO on run22's base
-----------------------

The ECO stage stopped at first on run22's base: it looked for the CONTROL
write decode as NOR(word != 0, NAND3(valid, write, local_hit)), and the new
synthesis had built it as NOR(word != 0, INV(NOR(INV(write), NAND2(local_hit,
valid)))) with buffers between. Commit a2ee942 reads the product by its
logic instead (flow/lib/eco.tcl), and the stage ran in 47 minutes on
``FLOW_CPUS`` 12 to 14: its first route left 109 router violations on the
480 nets that it routed (350 on run21's base), the ``dout`` rounds buffered
23 seek-copy ``dout`` nets at their pins (worst 23.89 fF as finally routed
by the flow's extraction), and the held-wire check passed (496 base nets
routed again by the ECO, 106 added, every other net's wires the base's).
``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``: SIGNOFF OPEN for
``mcs_eco`` with 23 checks passed, the frozen check, equivalence with the
patched RTL, its bench (15 runs with ``write_pricing``), mutants, coverage
and the goals among them: 106 instances added by sign-off's count (141 with
35 diodes), none moved. Open as in the base: setup -0.437 ns (``rst_n`` to
the reset bypass mux, 15 endpoints, 2.18 ns in all), hold -0.073 ns at ss
at the base's endpoint (``offer_index[0]`` to ``entry_home[186]/SCD``),
removal of ``rst_n`` in ``shift`` -0.086 ns, 157 router violations, 15 DRC
results (2 m1.2, 1 m1.7, 5 m2.2, 1 m2.7, 6 m4.2), 52 LVS shorts, 1,280
antenna nets, 91 slew pins at ss (worst ``wire9004/A``, 1.625 ns, behind an
ECO select) and one over capacitance (``eco_seek_mux_0_0/X``, 200.8 fF
against 186.8 fF), clock-pin slew 302 ps (1,651 pins over), port spread
0.627 / 0.812 ns, power 118.02 mW, IR drop 0.533%. R8: ``make
eco-dout-load`` reads no seek-copy ``dout`` pin over 27.56 fF (worst 25.41
fF at ``u_seek_table.u_copy1.u_macro/dout0[15]``), so R8 holds again, where
on run20's and run21's bases it did not.
