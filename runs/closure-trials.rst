Closure trials: derates, density and the routing budget
=======================================================

These trials start from the floorplan of commit 005b1bc (the frozen outline,
the narrow channels blocked softly over their whole length, and strips 30 um
deep along the macros' met4 pin faces held to 30% of the placement density).
Each ran global placement from the scan database and then the global router
on the unrepaired placement, so their figures compare with each other and
with the same step on the placement of run pad-route (trial old), but not
with a global route after repair and the tree.

Trials
------

======= ==================== ============= ==================== ============ ========= =========
Trial   Floorplan            Placement     Derates met1 to met5 Overflow     Over the  Router
                                                                             macros    time
======= ==================== ============= ==================== ============ ========= =========
old     pad-route            0.35          0.15 0.10 0 0 0      3,176        2,854     60 s
lo      blocked, strips      0.35          0.15 0.10 0 0 0      1,131        757       60 s
mid     blocked, strips      0.35          0.30 0.20 0 0 0      3,032        2,017     71 s
ta      blocked, strips      0.35          0.45 0.35 0.1 0.1    23,231       15,894    76 min
                                           0.1
tb      blocked, strips      0.55,         0.45 0.35 0.1 0.1    stopped      .         .
                             routability   0.1                  (GRT-0228)
======= ==================== ============= ==================== ============ ========= =========

Half-perimeter wire length after global placement was 6.02 m in ta and
5.26 m in tb. Global routing wire length was 8.91 m in old and 8.78 m in lo.
Trial tc (0.70, routability-driven) was stopped in global placement after
20 minutes, and the repair step of ta and tb stopped in legalization
(DPL-0036) because the probe script, unlike the flow's legalization stage,
did not make the partial blockages soft first.

Findings
--------

Blocking the channels and thinning the pin-face strips cut the overflow on
the same derates from 3,176 to 1,131. Most of what remained, and most of what
firmer derates add, lies on gcells of zero capacity inside the macro
footprints (SP1 272, EM1 170, SP0 150 and BT0 86 of the 757 in trial lo).
The global router takes such gcells when the way round the macro costs more,
and the detailed router then follows those guides into the macros'
obstructions. This is the likely source of the wires on the SRAMs' inner
met2 that LVS reported in run signoff-second (review item R10). It has not
been confirmed on a routed database yet.

The derates that the detailed router's violations support (met1 0.45, met2
0.35, trial ta) leave 7,337 overflow on gcells with capacity, and the router
took 76 minutes on them. The routing budget in the plan (section on the
routing budget) shows why. The channels use at most 27% of their tracks, but
at their worst cuts the north and south bands need 43% and 39% more tracks
than they have. The nets that set those cuts span the strip (median 757 um
in the north band), so the next floorplan must shorten them by placing each
unit by its macros rather than raise the density.

Lanes and select
----------------

The worst setup path of run signoff-second runs from ``lane_index[4]`` to
``u_select.final_index_q[2]``, and on the global route of run3 from
``lane_index[3]`` to ``u_select.candidate_index[22]`` (-3.430 ns). In the
tree database of run3 the registers of all four lanes sit east of SP1 (mean
x of 2,786 to 2,796 um), although lanes 0 and 1 read SP0 (x 1,470 to
1,950 um), and the select logic is split: ``final_index_q`` and
``candidate_index`` at x 1,400 to 2,000 um, the pass control and
``candidate_price`` at 2,600 to 2,950 um. The running minimum therefore
crosses the seek copies and the lane channel every cycle.

A trial that fenced each lane's registers into its seek copy's face
(INCLUSIVE regions with groups) and the select registers into the lane
channel stopped in global placement (GPL-0304, divergence at the first
iteration, also with an initial density penalty of 1e-5). The next attempt is
to place the L2 registers in front of the ``dout`` pins and the select
registers between the copies before global placement, fixed, so that the
rest of each unit follows them.

Not done
--------

Zero global-route overflow was not reached in any trial, so no flow run
started detailed routing from a clean global route. Trials at 0.45 and 0.35
with the routability-driven placer were not repeated after GRT-0228.
