Run run17: the ECO on run16's base, routed without the base's derates
=====================================================================

Three ECO builds were made in this session, each by ``make signoff-eco
SIGNOFF_FLAGS=--record`` (``make eco-final``, the held-wire and scan-shift
checks, ``signoff run signoff/mcs_eco.toml`` and ``make eco-dout-load``) on
the named base and flow:

- on run15's base with run15's flow (branch ``skew-on-run8``, ``FLOW_CPUS``
  9 to 14);
- on run16's base with run16's flow (branch ``cap-scale``, 9 to 14);
- run17: on a copy of run16's build folder with branch ``eco-derate``
  (commit 398dd76, 0 to 8), which routes the ECO's nets without the base
  route's layer derates (``flow/lib/eco_route.tcl``).

The ECO on run15's base
-----------------------

Sign-off read setup -5.014 ns against the base's -2.282 ns, from
``lane_index[2]`` to ``u_select.final_index_q[1]``, with 951 slew pins at ss
(worst 5.111 ns at ``wire776/A``) and ``wire779/X`` at 882 fF against
495.3 fF. ``wire779`` drives ``net778``, a base net of 705 um between two
repeaters in the south band that the ECO freed because its met1 wire lay on
a new cell; the ECO's route gave it 4,278 um. Comparing every base net that
the ECO routed again with its base length (the routed DEFs of both), 43 grew
by more than 200 um, the first three by 3,572, 2,280 and 2,270 um.

The ECO's global route reads each held segment as an obstruction, and the
base's layer derates (met1 0.15, met2 0.10) come on top of them: its
resources report showed 508,665 met1 tracks derated to 400,349, and it
needed 23 extra rounds to remove its overflow. The held wires already stand
for what the derates stand for in the base route, so branch ``eco-derate``
routes the ECO's nets with no derate.

The ECO on run16's base, with and without the derates
-----------------------------------------------------

=============================================== ============== ==============
Figure                                          run16's flow   run17
                                                (derates)      (no derates)
=============================================== ============== ==============
Base nets routed again by the ECO               494            485
Of them, grown by more than 200 um              32             19
Largest growth                                  940 um         652 um
                                                (``net12461``) (``net8137``)
Instances added (sign-off's count) and moved    108, 0         117, 0
Seek copies' ``dout`` pins over 27.56 fF (R8)   2 (27.90 fF)   none (26.57 fF)
Setup at ss, ``func``                           -2.070 ns      -2.153 ns
Endpoints missing setup, and their sum          90, 31.8 ns    95, 33.3 ns
Hold, worst corner                              +0.051 ns      +0.050 ns
Pins over slew / capacitance at ss              161 / 1        148 / 1
Router violations (sign-off's count)            1,081          1,124
DRC results                                     200            198
LVS shorts                                      133            135
Antenna nets                                    1,478          1,471
Power, IR drop                                  119.20 mW,     119.21 mW,
                                                0.538%         0.538%
Held wires (``make eco-held-wires``)            pass           pass
Scan shift through the lengthened chain         pass           pass
=============================================== ============== ==============

Both are SIGNOFF OPEN with 23 checks passed and the base's seven items open.
Without the derates the ECO routes with fewer and shorter detours and holds
R8, which the other build misses by two pins; its setup is 0.08 ns lower,
on a different endpoint (``lane_index[4]`` to
``u_select.candidate_index[22]``), and both stay within 0.1 ns of the base's
-2.053 ns. Main takes branch ``eco-derate``. The ECO on run15's base was not
repeated without the derates, since run16 replaced that base.
