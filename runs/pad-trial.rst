Run pad-trial: cell padding, the queue region and firmer derates
================================================================

Trials of the flow of commit fc6adb8 in scratch build folders, after run
signoff-first placed the detailed router's violations in the queue
cluster, where placement repair had lifted the cells to 45 to 79% of each
tile. Each trial changed one thing against run first-route, and all of
them used the tree stage of run clock-feed, which run first-route did not
have, so the slack rows after the tree mix both changes. Detailed routing
ran on 7 threads.

Trials
------

``x``: cells padded by 2 sites on each side in global placement and by 1
in every legalization (``place_pad_global``, ``place_pad_detail``).

``y``: as ``x``, and no queue region. It placed every cell where ``x`` did
(the same HPWL, the same 9,566 slew repairs and the same slack), so the
INCLUSIVE region of the floorplan does not act on this placement; the
trial was stopped there.

``v2``: the placement of run first-route, with global-route derates of
0.30, 0.25, 0.10 and 0.05 on met1 to met4 in place of 0.15, 0.10 and 0.
Its first round of detailed routing ran slower than that of run
first-route and had 31,114 violations at 30% against 37,243; it was
stopped there.

Figures
-------

=========================================== ============= ============= =============
Figure                                      first-route   x             v2
=========================================== ============= ============= =============
Global placement HPWL                       4.66 m        5.71 m        4.66 m
Setup after legalization (ss, estimate)     -0.419 ns     -3.617 ns     -0.419 ns
Setup after the tree stage's repair         -0.882 ns     -0.063 ns     +0.030 ns
Global-route overflow                       1,344         3,174         9,109
Global-route wire length                    (not kept)    9.22 m        8.24 m
Setup on the global-route estimate          -1.862 ns     -1.181 ns     -2.865 ns
Hold on the global-route estimate           -0.069 ns     -0.071 ns     -0.425 ns
Router violations after round 0             148,221       114,622
after round 1                               130,679       73,661
after round 2                               127,620       69,939
after round 3                               89,971        31,044
after round 4                               78,921        18,386
after round 5                                             13,874
after round 6                                             12,567
after round 7                                             11,222
=========================================== ============= ============= =============

Padding spreads the logic (HPWL +23%) and costs slack after legalization,
which the tree stage's repair wins back, but it leaves room for pin access
and the router's violations fall more than twice as fast. They still level
off near 11,000, about a tenth less a round, so trial ``x`` was stopped
after eight rounds: padding alone does not let this placement route. Its global-route
overflow is higher than that of run first-route, so overflow at these light
derates does not predict the detailed router here. The firmer derates of
``v2`` detoured wires (hold -0.425 ns on the estimate) without a faster
first round, so the flow keeps the light derates.

The flow now pads as in ``x`` and, from run queue-box, holds the queue
cluster's box to 65% of the placement density.
