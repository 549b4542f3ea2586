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
0.6 ns there. The branch is not merged. Its detailed routing
(``ROUTE_ALLOW_OVERFLOW=1 make final``, 12 threads, 144 min beside other
runs) left more violations than run8's in every round: 116,925, 71,505,
67,118, 23,498, 14,232, 10,354, 8,334, 7,576, 5,752, 4,506, 2,520 and 1,835
(run8: 1,022). On the flow's extraction of that route (route repair stage)
setup read -3.149 ns (run8: -2.637 ns), hold -0.043 ns, 628 slew and 18
capacitance violations. It was not signed off: the leaf copies below took
its place.

Register root, port trunk and leaf copies (trials R1, L3 and L4)
-----------------------------------------------------------------

The tree stage of run8 (``build/mcs/cts/mcs.odb``) clocks the free registers
at a mean of 4.591 ns at ss, and 11 buffer stages lead to each of them. Three
of those come before the register tree fans out: the port buffer at the
``clk`` pin (0.30 ns), a clkbuf_16 that splits the 660 um trunk to the
centre (0.36 ns, since the flow splits every clock net over 500 um), and the
tree builder's register root ``clkbuf_regs_0_clk`` (0.29 ns), which stands
8 um from the first buffer of the register tree and drives only it and a
gate feeder. The ``rst_n`` bound needs a low mean: its port budget (5.3 ns
from the register nearest the mean arrival) and its 10 ns bound leave
10 - 5.3 - 4.59 = 0.11 ns for its input buffer and wire, which need 0.26 ns
(sign-off: -0.075 ns). A leaf buffer in series (run11) adds a stage to the
gated branches, which the gate taps cannot repay: with the gate's own branch
measured after the leaves, run11's 1.0 ns allowance counted them twice, and
14 arrive gates found no tap early enough.

The trials ran the whole tree stage (tree, repair and shift-mode hold
repair, then ``scripts/clock_report.tcl`` and ``scripts/clock_slew.tcl``,
both on placement parasitics) on run5's placement, with a trial copy of
``flow/mcs/clock.tcl`` (``CLOCK_TCL``), three cores each:

- R1: the register root taken off after the tree builder (its loads move to
  its input net, whose driver serves as the root tap); no leaves.
- L2b: R1, the first split on each port trunk taken off again, run11's
  leaf buffers in series, and the gate allowance back at 0.65 ns.
- L3: L2b with each spread gated leaf net split by 150 um bins of its
  registers, each bin driven by a copy of the leaf's own buffer on the
  leaf buffer's input net, so that the branch keeps its depth.
- L4: L3 with every split taken off the port trunks and off the nets that
  feed the leaf copies.
- L5: the leaf copies alone, on main's tree (register root and trunk
  split kept), run after run12 to part the two changes.

====== =============== =============== ========== ========== =========== ============
Trial  Free / gated    Mean, all       Skew, all  Pins over  Worst clock Setup after
       mean (ss)       sinks (ss)      sinks (ss) 150 ps     pin (tt)    the stage's
                                                  (tt)                   repair
====== =============== =============== ========== ========== =========== ============
run8   4.591 / 4.693   4.646 ns        1.782 ns   1,234      248 ps      +0.058 ns
R1     4.376 / 4.619   4.508 ns        1.786 ns   (not read) (not read)  -0.061 ns
L2b    4.164 / 4.639   4.422 ns        1.843 ns   49         258 ps      +0.040 ns
L3     4.162 / 4.552   4.374 ns        1.881 ns   45         242 ps      -0.033 ns
L4     4.327 / 4.756   4.560 ns        1.864 ns   51         242 ps      (not read)
L5     4.590 / 4.860   4.736 ns        2.216 ns   35         239 ps      +0.047 ns
====== =============== =============== ========== ========== =========== ============

R1's and L3's worst endpoint after repair is the ``rst_n`` bound at the
reset bypass mux (-0.061 and -0.033 ns; run8's tree stage met it since its
repair ran on the register nearest a higher mean). Taking the register root
and the first trunk split off brings the free registers 0.43 ns earlier;
the gated ones gain less, since their branches, gate and feeder included,
are as deep as the register tree and their taps cannot come earlier than
the port buffer. Leaf copies (L3) leave the pin count where series leaves
did (45 against 49) and bring the gated branches 0.09 ns earlier than
those. L4 shows that the trunk carries the gate feeders as well as the two
roots: with all of its splits gone the port buffer drove them across the
strip and every register came later. The worst clock pins left are gates'
own clock pins on the feeders. L3 went into the flow of branch run12 (run
run12, not merged): the gated registers come 0.39 ns after the free ones
there (run8: 0.10 ns), and routed setup fell from -3.243 to -4.927 ns at
sign-off, as the select's free registers came earlier than the lanes that
launch into them. L5 shows that the copies alone cost the gated branches
0.17 ns against run8's tree, since their feed nets are split at 500 um
again (230 splits against 114), and raise the skew to 2.216 ns; with the
register tree as deep as run8's, its tree stage meets setup (+0.047 ns)
and leaves 35 clock pins over 150 ps, which makes it the tree for the next
routed run. Its worst pins are still the gates' own clock pins on the
feeders. Trial L6 split the gate feed nets that span over 200 um the same
way, after the trunk splits (6 copies on 3 nets), but the balancing step's
parasitic estimate then stopped with EST-0104 (inconsistent parasitics
state), with and without a legalization between, presumably since the
timer was not told of edits made by odb after its first estimate. Not
resolved in this session.
