Placement trials P0 to P5: padding and target density of global placement
=========================================================================

Global placement reported that, with two sites of padding on each side of
every cell, the cells take 0.32 of the free area (GPL-1004), so the target
density of 0.35 used 90% of the free area (GPL-1007): the logic was spread
evenly over the whole strip, which lengthened every net and every gated
clock tree (review item 2 of the closure issue). These trials placed the
scan stage's database of the current flow (``build/mcs/scan/mcs.odb``,
commit 4354966's tree) again with ``flow/lib/place_global.tcl`` and a setup
file that sources ``flow/mcs/setup.tcl`` and changes only the settings in
the table, on two cores each. Each unrepaired global placement was then read
by ``scripts/place_trial_report.tcl`` (HPWL without clock nets; worst slack
into the select's registers on placement parasitics at ss, without
buffering) and routed globally by ``scripts/grt_trial.tcl`` (the flow's
derates, 15 rip-up rounds). P0 is the flow's own global placement.

===== ======= ======== =========== ======== ================ ========= ========= ===========
Trial Padding Target   Routability HPWL     Slack into the   Overflow  Congested Wire length
      (sites) density                       select registers           gcells
===== ======= ======== =========== ======== ================ ========= ========= ===========
P0    2       0.35     off         6.188 m  -36.875 ns       509       479       9.32 m
P1    2       0.50     off         5.338 m  -23.454 ns       284       104       8.36 m
P2    2       0.50     on          5.847 m  -42.131 ns       24        23        8.81 m
P3    1       0.45     off         5.196 m  -22.340 ns       59        58        7.97 m
P4    1       0.45     on          5.299 m  -25.930 ns       167       147       8.25 m
P5    1       0.55     off         4.758 m  -20.349 ns       186       172       7.17 m
===== ======= ======== =========== ======== ================ ========= ========= ===========

P0 repeats trial g0 of the second set of closure trials (509 overflow, 479
gcells, HPWL 6.188 m). P3 gives the least overflow of the settings without
routability-driven placement, with 1.35 m less wire than P0; its congested
gcells lie at the north end of the lane channel (x 1,800 to 2,200 um, y 400
to 600 um). P0's lay at the central channel's south mouth, over the lane
channel and along the south edge. Routability-driven placement traded wire
length and slack for overflow (P2 against P1) or lost on both (P4 against
P3). P5 shortens the wire further but triples P3's overflow, in the centre
band over the seek copies.

Run run10 took P3's settings (one site of padding in global placement, a
target of 0.45) through the whole flow. Setup and wire length improved up
to global routing, but the detailed router failed on the overlap
comparators that the compact placement gathered above the lane channel, so
the flow went back to P0's settings (run run10).
