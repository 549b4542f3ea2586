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

Register anchors
----------------

Global placement was run again from the scan database of run3 with the
registers of each lane and of the select fixed in boxes while the placer ran
(``anchor_boxes`` in the setup, ``flow/lib/anchors.tcl``), and released to
legalization afterwards. The global router then ran on the unrepaired
placement at the flow's derates (met1 0.15, met2 0.10). Slack is the worst
path from a lane register to a select register, at ss on the unrepaired
placement, so it compares only between these trials.

========== ========================================= ========= ============ ============ ============
Trial      Lane and select boxes                      HPWL m    Overflow     Lane to      Lane to
                                                                 (zero cap)   select,      select,
                                                                              placed       global route
========== ========================================= ========= ============ ============ ============
base       none                                       6.02      1,131 (757)  -25.383 ns   -49.954 ns
anch       lanes 0 and 2 below, 1 and 3 above their   6.35      3,653        -4.439 ns    -7.369 ns
           seek copy's ``dout`` face, select above               (3,060)
           the lane channel
north      every lane and the select above the        6.37      4,694        -6.462 ns    -9.862 ns
           seek copies                                           (2,699)
sel        select above the lane channel only         n/a       stopped      n/a          n/a
                                                                 (GRT-0229)
========== ========================================= ========= ============ ============ ============

Anchoring shortens the running minimum by a factor of five to seven, as
expected, but triples the overflow. In trial anch the lanes below the seek
copies send their results and receive the queue's candidate words through
the lane channel and over the copies on met5, and the overflow gathers over
SP0, SP1 and the lane channel (x 1,800 to 2,600 um, y 100 to 500 um). With
every lane above the copies it moves to a column from SP1's east face up to
the north edge (x 2,500 to 2,800 um), where the lanes' register and port
nets leave. The flow keeps the anchor list empty.

Band heights
------------

The same trial on floorplans with other shares of the free height between
the north, centre and south bands, at the flow's derates:

=================== =============== ========= ============ ==============
Bands (shares)      Extent row at   HPWL m    Overflow     Zero capacity
=================== =============== ========= ============ ==============
110, 290, 110       y 826.26        6.02      1,131        757
140, 200, 130       y 784.86        6.07      820          710
125, 245, 120       y 805.56        6.03      1,679        1,294
=================== =============== ========= ============ ==============

The overflow does not follow the shares in one direction, and in every case
most of it lies on gcells of zero capacity inside the macro footprints. Why
those gcells have no met5 capacity left was not found. No share reaches zero, so the floorplan keeps
110, 290 and 110.

Layer use
---------

One congestion round of the global router on trial base (``-verbose``)
reports the layers as follows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            777709        316829           40.74%            10 /  2 / 6805
   met2            855863        270003           31.55%             2 /  8 / 912
   met3            711724        346679           48.71%             5 /  1 / 3068
   met4            503759         44638            8.86%             1 /  3 / 3798
   met5            129368         55519           42.92%             2 /  1 / 2036

met4 carries less than a tenth of its tracks, yet its overflow is the second
largest, all of it on the macros' blocked gcells, where vertical runs cut
through the SRAMs instead of turning into the channels. The horizontal
layers carry 41 to 49% on average, so the shortage is local to the bands'
worst cuts and the macro rows rather than global. Five congestion rounds
bring the total from 16,619 down to the 1,131 of the table above, 15 rounds
to 456 and 30 rounds to 621, so the flow's global route now takes 15.

============ ======== ======== ======== ======== ======== ======== ============
Rounds       met1     met2     met3     met4     met5     Total    Wire length
============ ======== ======== ======== ======== ======== ======== ============
1            6,805    912      3,068    3,798    2,036    16,619   8.40 m
15           153      153      26       108      16       456      8.97 m
30           227      245      52       85       12       621      9.08 m
============ ======== ======== ======== ======== ======== ======== ============

The five-round figure of 1,131 comes from the probe without ``-verbose``, so
its layers were not printed. On the tree database of run3, where the flow
had routed with 5 rounds (its global route log was not kept), the same
router gave:

============ ======== ======== ======== ======== ======== ======== ============
Rounds       met1     met2     met3     met4     met5     Total    Wire length
============ ======== ======== ======== ======== ======== ======== ============
5 (run3)     n/a      n/a      n/a      n/a      n/a      1,623    n/a
15           8        1        159      1        25       194      10.13 m
20           3        0        142      1        15       161      10.23 m
25           1        0        130      0        15       146      10.28 m
============ ======== ======== ======== ======== ======== ======== ============

At 15 rounds only two gcells of the remaining 194 lie inside a macro. With
15 rounds the anchored placement of trial anch still overflows by 2,443,
against 456 for trial base.

Pair-channel mouths
-------------------

The router's violations of run3 and of the next run gather at the mouth of
the EM0/EM1 pair channel above BT0's east end (x 600 to 1,000 um, y 400 to
800 um), where the box from x 600 to 800 um and y 600 to 800 um holds 1,301
cells at 29% of its area, mostly the queue's ``entry_lba`` registers with
their XOR and NAND comparators. A trial held both pair-channel mouths in the
centre band (x 560 to 1,000 um and 3,050 to 3,490 um, y 560 to 820 um) to
20% of the placement density, and routed globally with 15 rounds. Its
overflow was 853 against 456 for trial base at 15 rounds, with no less at
that mouth, so the floorplan does not take it.

Not done
--------

Zero global-route overflow was not reached in any trial, so no flow run
started detailed routing from a clean global route. Trials at 0.45 and 0.35
with the routability-driven placer were not repeated after GRT-0228.
