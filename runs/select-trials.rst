Select trials: the select beside the lanes, and useful skew on its registers
=========================================================================

The worst setup path of every routed run ends in the select's registers
(``u_select.candidate_index``, ``u_select.final_index_q``). These trials
read where that path runs and tried two remedies on run13's databases
(branch ``leaf-copies``: run5's placement, trial L5's tree).

Where the path runs
-------------------

On run13's global route (placement parasitics for the locations, ss), the
path from ``candidate_kind[29]`` (queue entry 10, x 2,658 um, y 465 um) runs
west through six repeaters to x 891 um, down to the south edge at x 877 um
(the eligibility terms beside the dependency matrix, whose registers sit at
x 789 to 1,395 um), east to x 1,300 to 1,390 um, on to x 1,850 um, up to
y 582 um and back to x 2,361 to 2,790 um (the half of the select's cone by
the lanes), west again through three repeaters via y 612 um to x 1,373 um,
and ends at ``u_select.candidate_index[22]`` at x 1,433 um. The 64 select
registers sit in two halves: the 10th percentile at x 1,404 um and the
median at x 2,659 um. The 2,482 cells whose every load is a select
register or another such cell (13,286 um2) spread over x 1,198 to 2,902 um
(10th to 90th percentile) in the south strip, y 42 to 204 um. The lane
registers sit east of SP1 (x 2,599 to 2,894 um).

Trial T1: the select and the dependency matrix anchored beside the lanes
------------------------------------------------------------------------

Global placement from run13's scan database with the select's registers
anchored in x 2,640 to 2,980 um, y 260 to 420 um, and the 576 dependency
registers in x 2,640 to 3,280 um, y 440 to 780 um (``anchor_boxes``, by a
run-time copy of the setup file), then the flow's placement repair and
legalization. The global route is the trial router (``scripts/grt_trial.tcl``)
on the legalized placement, without a tree or repair, against run13's
placement (run5's) routed the same way.

=============================================== ============== ==============
Figure                                          run5 placement T1
=============================================== ============== ==============
HPWL of the global placement (no clock nets)    6.188 m        6.653 m
Slack into the select, unbuffered placement     -36.875 ns     -17.541 ns
Setup after placement repair (placement RC, ss) -3.191 ns      -2.865 ns
                                                (tns -135.0)   (tns -277.8)
Setup after legalization                        -3.338 ns      -3.043 ns
                                                (tns -153.3)   (tns -292.8)
Worst slack into the select's registers         -3.338 ns      -0.775 ns
Worst slack into the dependency registers       +1.171 ns      -2.169 ns
Trial global route: overflow                    15 in 15       668 in 520
                                                gcells         gcells
Trial global route: wire length                 9.53 m         10.35 m
=============================================== ============== ==============

The select's own paths gain 2.6 ns, but the dependency matrix, moved away
from the overlap comparators that write it, takes over the worst paths, the
total negative slack doubles, and the global route overflows 45 times as
much, around the anchored boxes and up the column to the extent map row
(x 2,400 to 3,000 um, y 400 to 800 um and y 1,000 to 1,400 um). As with
the anchors of the earlier closure trials, moving registers against their
nets' pull buys setup with overflow. Not adopted.

Useful skew on the select's registers
-------------------------------------

Per register on run13's global route (its own estimate, ss), many select
registers miss setup into their data pin while the paths that they launch
have room, since they hang on free leaves clocked 0.3 to 0.9 ns before the
gated lane registers that launch into them:

============================================= ============ ============
Registers                                     Into D       Out of Q
============================================= ============ ============
``u_select.candidate_price[68]`` to ``[84]``  -0.35 to     +2.77 to
                                              -0.90 ns     +4.49 ns
``u_select.final_index_q[0]`` to ``[4]``      -1.04 to     +0.75 to
                                              -2.36 ns     +3.96 ns
``u_select.candidate_index[23]``, ``[24]``    -2.38,       +1.40,
                                              -2.36 ns     +1.19 ns
``u_select.candidate_index[20]`` to ``[22]``  -1.57 to     -0.76 to
                                              -2.40 ns     -0.17 ns
============================================= ============ ============

``flow/lib/useful_skew.tcl`` (branch ``useful-skew``) gives each register
that misses setup whole delay cells (clkdlybuf4s15_2, measured at 0.373 ns
on the estimate), enough to lift it 0.1 ns over zero and at most half the
gap between its input and output slacks, and hangs the registers of one
leaf that take the same count on one chain fed from that leaf. The tree
builder ignores latencies set on pins, so the delay is built from cells.
On run13's global route, after its repair (a scratch session; the new nets
unrouted in the estimate), it moved 30 registers onto 13 chains with 34
delay cells, and the worst setup slack went from -2.400 to -1.712 ns; the
worst endpoints are now the running minimum's own loop
(``u_select.candidate_index[20]`` to ``[22]``, which feed each other and
cannot gain by skew), then ``final_index_q`` near -0.95 ns and SP0's
``addr0`` at -0.81 ns. Run run14 builds it into the global-route stage,
after setup repair and before the electrical and hold repair.

The same scratch session on run8's global route (main's tree; the global
route run again in the session, which reads -2.022 ns where run8's own
stage read -1.252 ns after its incremental routes) moved 27 registers
onto 15 chains with 39 delay cells and took the worst setup slack from
-2.022 to -1.676 ns, with every other endpoint above -1.0 ns. In both
sessions the register that stays worst, ``u_select.candidate_index[22]``,
took one cell: its output slack (-0.791 ns on run8's route) was read
before the registers that it feeds were delayed, so a second pass would
find more room for it; the stage makes one pass.

Run run14 built the one-pass stage on run13's databases (``runs/run14.rst``):
setup -1.841 ns on its global route (run13: -2.198 ns) and -3.735 ns at
sign-off (run13: -4.012 ns). A scratch session that runs the stage's later
loop of up to three passes on run8's global route added 39, 9 and 2 cells
and reached -1.339 ns.
