Run clock-feed: the clock gates' load on the register tree
==========================================================

Run signoff-first put the port registers up to 1.10 ns from the mean clock
arrival at ss and the mean at 5.79 ns. Its worst paths show why: the 58
clock gates hang on register-tree buffers, and 27 of them on one
first-level buffer, ``clkbuf_1_1_0_clk_regs``, which then drove 490 fF in
1.04 ns against 0.55 ns for its twin with 94 fF. Every register below it
came half a nanosecond late.

These trials rebuilt the tree stage (``flow/lib/cts.tcl`` with a changed
``flow/mcs/clock.tcl``) on the placed database of run first-route and
measured the tree with ``scripts/clock_report.tcl`` at ss on placement
parasitics, before the repair session.

======================================================= ========== ========== ========== ============ ========
Tree                                                    free mean  free skew  gated mean all range    all skew
======================================================= ========== ========== ========== ============ ========
As in run first-route                                   4.993      1.581      5.101      4.158-5.739   1.581
``-distance_between_buffers 150``                       6.337      1.588      6.454      5.529-7.118   1.590
``-distance_between_buffers 300``                       5.758      2.282      6.060      4.488-6.771   2.283
A feeder ``clkbuf_16`` at each tap, 0.35 ns allowed     4.450      0.679      4.769      4.014-5.146   1.132
A feeder ``clkbuf_16`` at each tap, 0.65 ns allowed     4.451      0.664      4.431      4.028-4.853   0.825
======================================================= ========== ========== ========== ============ ========

All figures in ns. Shorter buffer spacing in the tree builder made the
tree slower, since each added ``clkbuf_16`` costs more at ss than the wire
that it splits. Feeding each tap's gates through a buffer of its own takes
the gate pins and their wires off the tree, and the tree's mean falls by
0.55 ns and its spread by more than half. The allowance is the delay that
a gate's choice of tap counts for the feeder; at 0.65 ns the gated
registers land with the free ones, and 57 delay cells pad the early
branches (91 before). ``flow/mcs/clock.tcl`` now builds the last row.

The mean of 4.44 ns is still above the 4.4 ns or so that the ``rst_n``
bound needs, and routed parasitics added 0.82 ns to the mean in run
signoff-first, so that bound stays open.
