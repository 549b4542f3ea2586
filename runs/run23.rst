Run run23: run22's route with hold repaired on the extracted route, and its ECO
===============================================================================

Run run23 is run22's build folder carried on from the route repair stage by
main's flow at commit 3f8c1dd: the new stage ``route_hold`` between the route
repair and the final stage, then fill and the final database, and the ECO
stage again on the repaired base, now ending with the same hold pass. Every
stage up to the route repair is run22's (its stamp matched). Made by
``ROUTE_ALLOW_OVERFLOW=1 FLOW_CPUS=0-11 make final`` (12 threads), then side
by side ``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10
FLOW_CPUS=0-9`` and ``make signoff-eco SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 FLOW_CPUS=10-14`` (the ECO at its default 4 threads).

Why
---

Run22's base missed hold at one endpoint in ``func`` and ``shift``:
``offer_index[0]`` to ``entry_home[186]/SCD``, -0.021 ns at ss, -0.016 ns
at tt and -0.019 ns at ff; ``mcs_eco`` missed at the same endpoint by
-0.073 ns at ss, since the ECO added 13 fF to the capturing register's gated
clock branch (``clkbuf_3_4_0`` of queue entry 5's arrival gate). Hold was
repaired only on the global-route estimate: the repair after detailed
routing waits for a clean route, and passed run22's (81 router violations)
through unchanged.

The stage
---------

``flow/lib/route_hold.tcl`` extracts the routed database at each flow corner
in a session of its own, lists every endpoint under ``hold_repair_margin``
(20 ps) at either corner, puts a ``dlygate4sd1_1`` in front of each that has
at least 1 ns of setup slack, legalizes the new cells with every other cell
locked, and routes the changed nets in a scratch session that holds every
other net's wires (the ECO's held routing, now ``flow/lib/held_route.tcl``).
A second pass measures the route again. The settings and their reasons are
in ``flow/mcs/hold.tcl``.

Three tries on run22's route, the last kept:

=============================== ================ ================ ================
Figure                          platform rules,  kit rules,       kit rules,
                                30 ps margin     20 ps margin     20 ps, widened
=============================== ================ ================ ================
Endpoints under the margin      16 (15 at fast)  2                2
Delay cells, nets routed        16, 83           2, 13            2, 24
Router violations on them       38               7                1
Flow hold after the stage       +0.031 ns        +0.036 ns        +0.036 ns
=============================== ================ ================ ================

The platform's single rule file (``rcx_patterns.rules``) read the endpoint
at -0.000 ns at the slow corner and -0.038 ns at the fast one, where
sign-off reads -0.0205 ns at ss and -0.0188 ns at ff; the kit's maximum and
minimum rules read -0.021 and -0.019 ns, so ``flow/lib/routed.tcl`` now
extracts each flow corner with them (the route repair stage's figures too).
Of the first try's 16 endpoints, 14 stood at +0.036 ns or more by
sign-off's parasitics. In the second, five of the seven violations lay where
the rerouted ``offer_index[0]`` net met held neighbours by its driver (x
2,582 to 2,596 um, y 546 um), and a held wire can not yield to a routed one;
so the held route now frees the held nets that its violations cite and
routes again, up to ``hold_repair_widen`` (2) times, keeping the route with
the fewest: 7, then 9, then 1. The one left is a met1 spacing between the
rerouted ``clknet_leaf_301_clk_regs`` and ``net11978`` at x 2,598.7 um,
y 499.1 um, which sign-off's router check does not list. The first build of
the kept try named each delay cell's net as its cell, and the scan-shift
check's Verilator refused the netlist; the net is now ``CELL_out``.

The cells: ``hold_delay_0`` at x 2,519.9 um, y 557.6 um, between
``offer_index[0]`` and ``entry_home[186]/SCD`` (-0.021 ns, setup slack
11.86 ns), and ``hold_delay_1`` at x 2,870.4 um, y 688.2 um, in front of
``entry_home[139]/D`` (+0.016 ns at the fast corner, setup slack 11.77 ns).
The stage took 12.7 minutes, 7.2 of them the three held routes. The flow's
figures after it: setup -0.451 ns (tns -1.072 ns, against -1.068), hold
+0.036 ns, 58 slew and no capacitance violations.

Sign-off of the base
--------------------

SIGNOFF OPEN with 22 checks passed and the same seven open as run22
(routing, antenna, DRC, LVS, slack, clocks, electrical). Slack is open only
for the reset bypass bound and the shift-mode removal of ``rst_n``.

=============================================== ============== ===============
Figure (sign-off)                               run22          run23
=============================================== ============== ===============
Hold, ``func`` and ``shift``, ss                -0.021 ns      +0.187 ns
                                                               (``entry_end
                                                               [135]/D``)
Hold, ``func`` and ``shift``, tt                -0.016 ns      +0.054 ns
                                                               (``entry_home
                                                               [335]/SCD``)
Hold, ``func`` and ``shift``, ff                -0.019 ns      +0.036 ns
                                                               (``entry_home
                                                               [335]/SCD``)
Setup at ss, register paths                     -0.175 ns      -0.173 ns
Setup at ss, worst of all (reset bypass bound)  -0.430 ns      -0.430 ns
Removal of ``rst_n`` in ``shift`` (ss)          -0.091 ns      -0.091 ns
Router violations                               77             77
DRC results, LVS shorts                         6, 17          6, 17
Antenna nets                                    1,297          1,296
Pins over slew / capacitance at ss              58 / 1         58 / 1
Clock-pin slew at tt                            302 ps (1,655  302 ps (1,661
                                                pins over)     pins over)
Port spread, func / shift                       0.622 / 0.802  0.622 / 0.802
                                                ns             ns
Power, IR drop                                  117.71 mW,     117.70 mW,
                                                0.530%         0.530%
=============================================== ============== ===============

Six more clock pins stand over 150 ps than in run22. ``runs/run24.rst``
traces them by the flow's nominal extraction: five sinks of ``net12245``,
a gated leaf whose wire lay over ``hold_delay_0`` and which the held route
therefore routed again, and two of ``net12230``, whose neighbours the route
moved, less one of ``net12240``; the re-routed ``clknet_leaf_301_clk_regs``
put none over.

The ECO on run23's base
-----------------------

The ECO stage ran on the hold-repaired base in 44 minutes on ``FLOW_CPUS``
10 to 14: its first route left 93 router violations on the 480 nets that it
routed (109 on run22's base), the ``dout`` rounds buffered 27 seek-copy
``dout`` nets at their pins, and its closing hold pass found no endpoint
under 20 ps (worst +0.030 ns by the flow's extraction), so it added no
delay cell. The held-wire check passed (511 base nets routed again by the
ECO, 110 added, every other net's wires the base's), and the lengthened
chain shifts (2,054 bits, no mismatch).

SIGNOFF OPEN for ``mcs_eco`` with 23 checks passed and the same seven open
as the base:

=============================================== ============== ===============
Figure (sign-off)                               on run22       on run23
=============================================== ============== ===============
Hold, ``func`` and ``shift``, worst             -0.073 ns (ss) +0.029 ns (ff;
                                                               +0.044 tt,
                                                               +0.168 ss)
Setup at ss, worst                              -0.437 ns      -0.920 ns
                                                (reset bypass  (``u_copy0``
                                                bound)         ``dout0[8]`` to
                                                               ``u_lane0.
                                                               seek_q[8]``,
                                                               27 endpoints,
                                                               3.915 ns in
                                                               all)
Setup at ss, register paths                                    -0.280 ns
Removal of ``rst_n`` in ``shift`` (ss)          -0.086 ns      -0.085 ns
Instances added (sign-off), moved               106, 0         110, 0
Router violations                               157            154
DRC results, LVS shorts                         15, 52         13, 43
Antenna nets                                    1,280          1,278
Pins over slew / capacitance at ss              91 / 1         87 / 1
Clock-pin slew at tt                            302 ps (1,651) 302 ps (1,651)
Port spread, func                               0.627 ns       0.628 ns
Power, IR drop                                  118.02 mW,     118.05 mW,
                                                0.533%         0.533%
Seek copies' ``dout`` loads (R8)                25.41 fF       24.68 fF
=============================================== ============== ===============

Hold is met in ``mcs_eco`` as in the base. Its setup is worse than on
run22's base: the ECO's route on this base gave lane 0's bit-8 seek select
a long net, and ``eco_seek_mux_0_8`` (mux2_2) drives 167.7 fF with 1.35 ns
of slew at ss on the half-cycle path from the seek copy's falling-edge
read to ``u_lane0.seek_q[8]``. The pin over capacitance is another lane-0
select's, ``eco_seek_mux_0_2/X`` (191.9 fF against 186.8 fF), whose net
also carries the worst slew pin, ``wire8877/A`` (1.570 ns). The ECO's own
route differs from run22's because two
base cells and 24 base nets changed; no other cause was looked for, and no
repair of it was made in this run. The ``dout`` worst is by ``make
eco-dout-load`` (``u_copy1`` ``dout0[10]``), none over 27.56 fF.
