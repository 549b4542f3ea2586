Run queue-box: thinning the logic over the queue cluster
========================================================

Run signoff-first left most routing violations over the queue cluster,
the box between the seek copies' outer edges (x 1,469.7 to 2,579.2 um) and
from the ECO room above them to the extent-map halo (y 579.0 to 816.3 um).
These trials judged a partial placement blockage over that box at global
routing, straight after global placement of the scan database of run
first-route (no repair, no tree), so that two placements compare on the
same nets.

================================= ============= ====================== =======================
Trial                             Box density   Overflow, derates      Overflow, derates
                                  after GP      0.15 / 0.10 / 0        0.30 / 0.25 / 0.10 / 0.05
================================= ============= ====================== =======================
No box (as in run first-route)    about 30%     154                    2,206
Box held to 25% of the target     about 8%      192                    1,210
================================= ============= ====================== =======================

Overflow counts gcells with capacity only; those over the macros, which
have none, are left out (193 and 1,532 without the box, 571 and 2,998 with
it). Without the box the overflow under the firmer derates sat in the
queue's middle (x 1,800 to 2,100 um, y 500 to 1,000 um); with it that area
cleared and the rest moved to the west bottleneck by EM1 and SP0
(x 1,300 to 1,500 um) and the top of the lane channel. The placer
multiplies the box's share into its density target, so 25% gave about 8%.

The flow now holds the box to 65% of the target (``queue_density`` in
``flow/mcs/setup.tcl``), which aims at about a quarter of the cell area
there once repair has added its buffers, against 45 to 79% in run
signoff-first. That setting was not tried on its own: it runs together
with the cell padding of run pad-trial.
