Run run24: the hold stage clear of the clock trees, and the ECO's weak cells sized
===================================================================================

Run run24 is run23's build folder (itself run22's, carried on from the route
repair stage) with the stages from ``route_hold`` on made again by main's
flow: the base by the flow of commit e4d3077, the ECO by that of commit
7b27eb6. The commits between them change ``flow/lib/eco.tcl`` and give
``legalize_clear_of_wires`` in ``flow/lib/held_route.tcl`` a mode for the
ECO, which the base's hold stage does not use, so they leave the base as
it is. Every stage up to the route repair is run22's (its stamp matched).
Made by ``ROUTE_ALLOW_OVERFLOW=1 FLOW_CPUS=0-9 make final`` (8 threads),
then ``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10
FLOW_CPUS=0-9``; the ECO by ``make signoff-eco SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 FLOW_CPUS=0-4`` (at its default 4 threads) in a second
checkout of the same commit, on a copy of the build folder.

Why
---

Run23's hold stage repaired hold in both revisions but made two figures
worse. In the base, six more clock pins stood over 150 ps at tt (1,661
against run22's 1,655). In ``mcs_eco``, setup at ss fell from -0.437 ns
(run22's base) to -0.920 ns: the ECO's route gave lane 0's bit-8 seek
select, ``eco_seek_mux_0_8`` (mux2_2), a long output net (167.7 fF, 1.35 ns
of slew) on the half-cycle path from ``u_copy0``'s ``dout0[8]`` to
``u_lane0.seek_q[8]``, and the ECO measured the loads of the seek copies'
``dout`` pins but not the setup or slew of its own cells.

The clock pins, traced
----------------------

The flow's nominal extraction (the kit's nominal rules and sign-off's cut
resistances, a scratch script, not committed) counts 1,703 clock pins over
150 ps at tt on run22's route and 1,709 on run23's: 48 more than sign-off
on both, and the same 48 on run24's. The six were five sinks of
``net12245`` (``candidate_kind[2]``, ``candidate_kind[3]``,
``entry_home[136]``, ``[145]`` and ``[168]``, 137 to 140 ps before, 151 to
154 ps after) and two of ``net12230`` (149.2 to 150.1 ps), less one of
``net12240``. ``net12245``, a gated leaf of the queue's tree, had its met1
wire over ``hold_delay_0``, so the held route freed it and routed it again
round the cell. The widened route also freed ``clknet_leaf_301_clk_regs``,
whose pins stayed under 150 ps.

The stage's changes
-------------------

Three tries; the last kept.

=========================================== ============ ============ ============
Figure                                      run23        try A        try B (kept)
=========================================== ============ ============ ============
New cells kept off                          nothing      clock wires  every held
                                                                      wire
Nets that the hold stage routed             24           15           13
Clock pins over 150 ps at tt (sign-off)     1,661        1,656        1,655
Antenna nets (sign-off)                     1,296        1,297        1,297
=========================================== ============ ============ ============

- Try A (commit ce7a5d1): each new cell that meets a clock tree's li1 or
  met1 wire is legalized again with a placement blockage over its place,
  and the held route's widen rounds keep clock nets held.
  ``hold_delay_0`` moved twice, off ``net12245``. Sign-off still counted
  one pin more than run22: ``hold_delay_1`` freed ``_28531_`` and
  ``_28532_``, whose new routes ran beside ``net12230`` (2.2 fF of
  coupling became 4.3 fF) and put two of its sinks at 150.1 and 150.6 ps.
- Try B (commit e4d3077): new cells are kept off every held wire for up to
  six legalizations, and each then takes the place it visited that meets no
  clock wire and the fewest held nets. ``hold_delay_1`` found a place that
  frees no net 10.1 um west of its first and two rows down (x 2,860.3 um,
  y 682.7 um);
  ``hold_delay_0`` took one that frees two (``_07814_``, ``net8565``; x
  2,513.4 um, y 554.9 um). The extraction counts 1,703, as on run22's route;
  sign-off 1,655.

The antenna count is run22's again: ``net12245``'s met1 side-area ratio is
547 against 400, and run23's new route of that net, the one that put its
sinks over 150 ps, had taken it under the limit.

Sign-off of the base
--------------------

SIGNOFF OPEN with 22 checks passed and the same seven open as run23.

=============================================== ================= =================
Figure (sign-off)                               run23             run24
=============================================== ================= =================
Clock-pin slew at tt                            302 ps (1,661     302 ps (1,655
                                                pins over)        pins over)
Hold, ``func`` and ``shift``, ss / tt / ff      +0.187 / +0.054 / +0.187 / +0.055 /
                                                +0.036 ns         +0.036 ns
Setup at ss, worst (reset bypass bound)         -0.430 ns, 10     -0.430 ns, 10
                                                endpoints, 1.090  endpoints, 1.114
                                                ns in all         ns in all
Setup at ss, register paths                     -0.173 ns         -0.179 ns
Removal of ``rst_n`` in ``shift`` (ss)          -0.091 ns         -0.091 ns
Router violations                               77                77
DRC results, LVS shorts                         6, 17             6, 17
Antenna nets                                    1,296             1,297
Pins over slew / capacitance at ss              58 / 1            58 / 1
Port spread, func / shift                       0.622 / 0.802 ns  0.622 / 0.802 ns
Power, IR drop                                  117.71 mW, 0.530% 117.71 mW, 0.530%
=============================================== ================= =================

Two figures are worse than run23's. The antenna count is above. The
register path (``candidate_kind[15]`` to ``offer_index[0]``) is 5.5 ps
worse: its capture clock arrives 1.9 ps earlier, since
``clknet_leaf_301_clk_regs`` is no longer lengthened (28.58 fF in run23,
27.28 fF now), and its data 3.4 ps later, since ``net11425``, which the
widen rounds freed, now runs beside the ``nor2_8`` output ``_07685_`` (1.4
fF of coupling). Run22, before any hold cell, read -0.175 ns.

The ECO on run24's base
-----------------------

Five tries of the ECO stage, on ``FLOW_CPUS`` 10 to 14 or 0 to 4 at its
default 4 threads; the last kept.

- Try 1 (commit ce7a5d1, on try A's base): the first route left 86 router
  violations on its 462 nets, and the first sizing pass after it took
  lane 0's selects ``eco_seek_mux_0_0``, ``_2``, ``_3``, ``_7`` and ``_8``
  to mux2_8 and ``_1`` and ``_10`` to mux2_4. The stage stopped at its
  end with ``[ERROR STA-0341] incomplete command at end of file``, since
  ``flow/lib/eco.tcl`` was changed while it ran and OpenROAD reads a script
  as it goes; its database was lost.
- Try 2 (commit e4d3077): every ECO cell kept off every held wire. 75 of
  the 83 cells still met held wires after six legalizations, the first
  route left 121 violations on its own nets and 45 ``dout`` nets needed a
  buffer; stopped by hand.
- Try 3 (commit e210a22): the ECO's cells kept off the clock trees' wires
  only. First route 86 violations; 27 ``dout`` buffers; the first sizing
  pass took seven selects and ``eco_pricing_lane_drive`` (buf_8 to buf_12)
  up, and the route of their 61 nets left 58 violations; the second pass
  left ``eco_seek_mux_0_8`` at -0.087 ns and ``eco_seek_mux_0_2`` with a
  1.641 ns edge (both at mux2_8), and the later rounds' routes brought the
  flow's last reading to -0.010 ns and 0.662 ns. Its sign-off was stopped
  by hand before DRC had ended. What it had read: setup -0.435 ns at ss
  (the reset bypass bound, 14 endpoints, 1.558 ns in all), ``rst_n``
  removal in shift -0.088 ns, 1,646 clock pins over 150 ps, 70 slew pins,
  1,275 antenna nets, 58 LVS shorts, and one capacitance pin:
  ``u_copy1`` ``dout0[18]`` at 27.66 fF against its 27.56 fF limit, so R8
  failed. The ECO's own measure of the ``dout`` nets, on the platform's
  single rule file, had read that net at 23.47 fF (0.85 to 1.03 times
  sign-off on its 128 nets); the kit's maximum rules read 27.66 fF.
- Try 4 (commit 3a049cf): the ``dout`` nets measured with the kit's maximum
  rules and a bar of 26.0 fF. Stopped by hand after six minutes, to add
  the next change.
- Try 5 (commit 7b27eb6, kept): also a sizing pass on the placement's
  estimate before the first route. It sized nothing: ``eco_seek_mux_0_8``
  stands 362 um (Manhattan) from the buffer that it feeds, which the
  estimate reads without a miss, so the long outputs come from the route.
  First route 86 violations on 462 nets (as try 3); 17 ``dout`` buffers
  (27 in try 3); the first sizing pass took ``eco_seek_mux_0_0``, ``_2``,
  ``_3``, ``_7`` and ``_8`` to mux2_8, ``_10`` to mux2_4 and
  ``eco_pricing_lane_drive`` to buf_12, and the route of their 60 nets left
  50 violations; the second pass left ``eco_seek_mux_0_8`` at -0.034 ns
  (at mux2_8); 37 diodes and 8 more ``dout`` buffers; the closing hold
  pass found nothing under 20 ps (worst +0.036 ns). The flow's last
  reading: worst ECO cell -0.129 ns at ``eco_seek_mux_0_8``, slowest edge
  0.678 ns, ``dout`` worst 25.94 fF. Three ``dout`` buffers and five diodes
  stood on clock wires after six legalizations, and those clock nets were
  routed again. The stage took 68 minutes.

SIGNOFF OPEN for ``mcs_eco`` with 22 checks passed and the same seven open
as the base; the lock check is not applicable in the second checkout, which
has no specification folder beside it, and passes in the main checkout
(``signoff run signoff/mcs_eco.toml --only lock``).

=============================================== ================= =================
Figure (sign-off)                               on run23          on run24
=============================================== ================= =================
Setup at ss, worst                              -0.920 ns         -0.443 ns (reset
                                                (``u_lane0.       bypass bound, 14
                                                seek_q[8]``)      endpoints, 1.789
                                                                  ns in all)
``u_lane0.seek_q[8]``                           -0.920 ns         -0.133 ns
Setup at ss, register paths                     -0.280 ns         -0.218 ns
Hold, ``func`` and ``shift``, ff / tt / ss      +0.029 / +0.044 / +0.035 / +0.055 /
                                                +0.168 ns         +0.182 ns
Removal of ``rst_n`` in ``shift`` (ss)          -0.085 ns         -0.089 ns
Instances added (sign-off), moved               110, 0            108, 0
Router violations                               154               166
DRC results, LVS shorts                         13, 43            18, 46
Antenna nets                                    1,278             1,270
Pins over slew / capacitance at ss              87 / 1            69 / 0
Clock-pin slew at tt                            302 ps (1,651)    302 ps (1,650)
Port spread, func / shift                       0.628 / 0.812 ns  0.626 / 0.802 ns
Power, IR drop                                  118.05 mW, 0.533% 118.04 mW, 0.533%
Seek copies' ``dout`` loads (R8)                24.68 fF          25.94 fF
=============================================== ================= =================

The ECO's own paths are repaired: ``u_lane0.seek_q[8]`` gained 0.787 ns, no
ECO cell is over its capacitance limit, and the worst slew pin is the
base's. The worst setup path is the base's reset bypass bound, 6 ps past
the -0.437 ns of the ECO on run22's base, so the issue's setup figure is
not met: that bound's input delay counts from the latest-clocked reference
register, which here is ``entry_home[24]`` at 4.892 ns (the base's
``entry_length[95]`` at 4.879 ns); why that register's clock came 13 ps
later was not traced. Router violations, DRC results, LVS shorts and the
shift-mode removal are worse than on run23's base: the ECO's held routes
leave 28 to 81 router violations in each round, and the clock nets under
its ``dout`` buffers and diodes were routed again.
