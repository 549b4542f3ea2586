Clock trials: the tree builder's options against clock-pin slew
================================================================

Sign-off reads 716 ps of clock-pin slew at tt against 150 ps (run8). On
run10's tree, the worst leaf net, ``clknet_3_4_0`` of queue entry 1's
arrive gate, has 20 sinks spread over 560 um in x and loads its clkbuf_16
with 0.259 pF, which gives 272 ps at tt on placement parasitics. The tree
builder's log shows why: every gated net (each queue entry's 109 and 61
registers) is built as an H-tree "clustered based on buffer max cap", which
stops at 15 sinks a leaf, so a leaf region is about 780 x 155 um::

    [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.
     Level 3
        Sub-region size: 60.1706 X 11.8956
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The trials built the tree alone (``build_clock_tree`` of
``flow/mcs/clock.tcl`` with one option added to ``clock_tree_synthesis``,
then legalization) on the placement of run5 (``build/mcs/place/mcs.odb``),
two cores each, and read the clock pins' slew at tt on placement
parasitics. The flow's later tree steps (gate taps, splits of nets over 500
um, balancing) were not run, so C0 reads higher than the flow's tree (248
ps, 1,234 pins over).

===== ================================================== ========== ==========
Trial Option added                                       Worst slew Pins over
                                                         (tt)       150 ps
===== ================================================== ========== ==========
C0    none                                               361 ps     2,231
C1    ``-sink_buffer_max_cap_derate 0.002``              361 ps     2,231
C2    ``-sink_buffer_max_cap_derate 0.1``                361 ps     2,231
C3    ``-sink_clustering_levels 2``                      361 ps     2,231
C4    ``-sink_clustering_size 6``, diameter 50 um        432 ps     2,271
C5    ``-sink_clustering_size 10``, diameter 100 um      442 ps     2,233
C6    ``-distance_between_buffers 150``                  709 ps     2,360
===== ================================================== ========== ==========

Every trial still reported the stop at 15 sinks on the gated nets: the
derate and level options do not reach them, and the clustering options act
on the register tree only, where they made things worse. None went into the
flow. Leaf slew within 150 ps needs leaves of the project's own on the
gated nets: the sinks of each gated net grouped by place (about 10 sinks
within about 100 um) behind a buffer each, after the tree builder has run.
That is not built yet; the next section tries it.

Leaf buffers on the spread nets
-------------------------------

``scripts/leaf_trial.tcl`` tried that on the flow's tree of run6
(``build/mcs/cts/mcs_tree.odb``, after gate taps, splits and balancing):
every clock net whose register sinks span more than a reach (half
perimeter) gets one buffer for each square bin of its sinks, at their
centroid, and the cells are legalized. ``scripts/clock_slew.tcl`` read the
clock pins at tt and ``scripts/clock_report.tcl`` the arrivals at ss, both
on placement parasitics, four cores each:

===== ======== ======= ========== ========= ========== ========= ========= ==========
Trial Bin      Reach   Buffer     Buffers   Worst slew Pins over Mean      Skew, all
                                  added     (tt)       150 ps    arrival   sinks (ss)
                                                                 (ss)
===== ======== ======= ========== ========= ========== ========= ========= ==========
L0    (the flow's tree)                     248 ps     1,234     4.646 ns  1.782 ns
L1    100 um   150 um  clkbuf_4   2,341     276 ps     90        4.882 ns  2.271 ns
L2    150 um   200 um  clkbuf_8   1,612     204 ps     20        4.832 ns  2.244 ns
===== ======== ======= ========== ========= ========== ========= ========= ==========

Leaf buffers take the pins over 150 ps from 1,234 to 20 (L2); the worst
pins left are clock gates' own clock pins (``u_locate_gate.u_cell/CLK``),
on the gate feeders. The gated branches come 0.37 ns later on the mean
(5.015 ns against 4.693 ns), and since only the spread nets get the extra
stage, skew over all sinks grows by 0.46 ns. The flow's gate taps and
balancing run after the tree builder, so the leaves belong between the two,
where that balancing would see them; the tree stage with leaves, and the
routed slew that sign-off reads (716 ps against 248 ps here, from routed
detours), are the next run's to judge. Neither script is a check: each
prints figures, and ``clock_slew.tcl`` stops when no clock pin has a slew
(that guard was not seen to fail).

The leaves in the tree stage (run run11, branch leaf-clock)
------------------------------------------------------------

Commit b964ef8, on the branch ``leaf-clock`` and not on main, puts the
leaf buffers into the tree stage (``add_clock_leaves`` between the tree
builder and the gate taps, gated nets only, so that the ungated leaves of
the ECO rooms stay as they are) and raises the gate taps' allowance from
0.65 to 1.0 ns. Its tree stage on run5's placement (``FLOW_CPUS`` 0 to 11):

=========================================== ============== ==============
Figure (placement parasitics)               run6's tree    run11
=========================================== ============== ==============
Leaf buffers                                none           1,510 on 363
                                                           gated nets
Clock pins over 150 ps at tt                1,234 (248 ps) 24 (240 ps)
Mean arrival, free / gated sinks (ss)       4.591 /        4.591 /
                                            4.693 ns       5.296 ns
Skew over all sinks (ss)                    1.782 ns       2.615 ns
Setup after the tree stage's repair         +0.058 ns      -0.563 ns
=========================================== ============== ==============

The slew misses nearly vanish, but the gated registers now come 0.7 ns
after the free ones: the larger allowance did not move the gates to earlier
taps enough to pay for the added stage. Its global route (30 min) overflowed
by 325 in 33 gcells (run8: 129 in 32) with 10.21 m of wire, and setup on
the global-route estimate was -3.942 ns before repair and -1.856 ns after
(run8: -3.710 and -1.252 ns), hold +0.087 ns: the late gated branches cost
0.6 ns there. The branch is not merged, and was not routed in detail. Its
next step is to balance the added stage (gates on earlier taps, or leaves on
the free nets as well) before routing it.
