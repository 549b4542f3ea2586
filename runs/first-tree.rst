Run first-tree: clock tree and first global route
=================================================

This run took the legalized database of placed-met through the new ``cts``
and ``route_global`` stages, in a copy of the build folder, with four
threads. The tree for ``clk`` is built by the tree builder with automatic sink
clustering and a ``clkbuf_16`` root. The root buffer stands at (2,117.2,
893.5) um, inside the central channel (x from 1,500.1 to 2,545.6 um), so the
trunk from the ``clk`` pin on the north edge runs down the channel. After the
tree and its delay cells, repair_design found 151 slew violations on data
nets and resized 149 cells, ahead of setup and hold repair.

Three things decided the result.

The first tree used fixed clusters (24 sinks, 60 um) and let the tree builder
give the macros a tree of their own. Insertion delay at ss was 6.58 ns on
average and the sinks spread over 3.48 ns, so repair left -2.15 ns and hold
repair needed 1,298 buffers. With automatic clustering the mean fell to
5.23 ns, and the spread to 2.77 ns.

The gated branches (24 entries with two gates each, the lanes, the register
banks) then ran up to 1.6 ns ahead of the free registers. The tree builder
puts the 58 clock gates on the separate tree that it keeps for macros
(``Clock net "clk" for macros has 58 sinks``), and each gate then drives a
small tree of its own. The stage now measures every gated branch once
the tree is built and puts ``clkdlybuf4s15_1`` cells (0.376 ns each at ss)
ahead of each early gate. It added 56 cells and left the worst branch 0.183 ns
from the free registers' mean::

    clock: 3945 free sinks at 4.519 ns mean, 58 gates
    clock: one sky130_fd_sc_hd__clkdlybuf4s15_1 adds 0.376 ns
    clock: 56 delay cells added, worst gated branch now 0.183 ns off the free mean

In the automatic run the macro tree spread the 16 macro clock pins from 4.98
to 6.72 ns, against a free-register mean of 5.54 ns. The macro pins are now
taken off ``clk`` before the tree, and each one is connected afterwards to the
nearest ungated register leaf. The free registers spread more in the final
run (0.973 against 0.714 ns), probably because of the long wires that this
hangs on a few leaves. A trial that gave
each macro pin a ``clkbuf_4`` of its own and padded it to the register mean
made the macros later still (mean 5.15 ns, spread 1.24 ns) and was dropped.

====================================== ============ ============ ============
Figure (ss, func, placement parasitics) first tree   automatic    final
====================================== ============ ============ ============
Mean insertion delay, ``clk``          6.584 ns     5.225 ns     4.477 ns
Skew over all ``clk`` sinks            3.482 ns     2.768 ns     1.211 ns
Skew of free registers                 0.820 ns     0.714 ns     0.973 ns
Skew of gated registers                2.697 ns     1.547 ns     0.612 ns
Skew of macro clock pins               2.291 ns     1.744 ns     0.903 ns
WNS after the tree                     -2.300 ns    -0.876 ns    -0.544 ns
WNS after repair                       -2.151 ns    -0.800 ns    -0.029 ns
TNS after repair                       -21.25 ns    -16.49 ns    -0.029 ns
Hold buffers                           1,298        1,203        415
====================================== ============ ============ ============

Clock tree
----------

The figures come from ``scripts/clock_report.tcl``, which loads one corner at
a time and takes the late arrival of the rising edge at every sink.

========= ============= ================ ========= ========= ========= =========
Corner    Clock         Mean insertion   Free      Gated     Macros    All sinks
========= ============= ================ ========= ========= ========= =========
ss        ``clk``       4.477 ns         0.973 ns  0.612 ns  0.903 ns  1.211 ns
ff        ``clk``       1.745 ns         0.390 ns  0.186 ns  0.485 ns  0.609 ns
ss        ``axi_clk``   0.938 ns         0.031 ns                      0.031 ns
ff        ``axi_clk``   0.378 ns         0.017 ns                      0.017 ns
========= ============= ================ ========= ========= ========= =========

The skew columns are the spread (latest less earliest) within each group.
Every ECO room strip holds an ungated ``clk`` leaf buffer (for example
``clkbuf_leaf_316_clk_regs`` in the south room of SP0 and
``clkbuf_leaf_313_clk_regs`` in the south room of SP1), which the report
checks.

The macro pins on the outer short faces are the weak point. The nearest
ungated leaf is 1,768.7 um from the ``clk0`` pin of BT1 and 1,188.8 um from
that of EM3, since no registers stand at the row ends. At ss those pins are
clocked up to 1.0 ns after the registers that feed them:

================================ ====== ========== ================ ===================
Macro                            Pin    Clock      Feeding regs     Capturing regs
================================ ====== ========== ================ ===================
``u_band_table.u_bank1``         clk0   5.296 ns   4.294 ns (44)    4.643 ns (19)
``u_band_table.u_bank1``         clk1   5.216 ns   4.632 ns (11)    4.484 ns (6)
``u_extent_map.u_way1_high``     clk1   5.167 ns   4.595 ns (10)    4.516 ns (15)
``u_seek_table.u_copy0``         clk0   4.396 ns   4.510 ns (123)   4.407 ns (48)
================================ ====== ========== ================ ===================

Timing after repair
-------------------

Setup and hold were repaired with both corners loaded, after
``::clock_tree_built`` was set and the functional SDC read again, and the
design was legalized afterwards. The worst slack per group, read again on
the saved database:

=========== ================= ================= ================= =================
Corner      Setup ``clk``     Setup ``axi_clk`` Hold ``clk``      Hold ``axi_clk``
=========== ================= ================= ================= =================
ss          0.086 ns          11.372 ns         0.225 ns          0.451 ns
ff          3.549 ns          13.301 ns         0.034 ns          0.098 ns
=========== ================= ================= ================= =================

The worst ``clk`` setup path ends at ``u_band_table.read1_q[52]`` and the
worst hold path at the scan input of ``locate_offer[29]``. The one negative
endpoint is the bound on the reset input: ``rst_n`` to ``_80974_/A1`` takes
10.044 ns against the 10.0 ns ``set_max_delay`` at ss.

Global routing
--------------

Global routing runs on met1 to met5 with capacity adjustments of 0.45 on met1,
0.35 on met2 and 0.10 on met3 to met5, and five rounds of rip-up and reroute.
It took 66 s and left the design congested::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            555056        205749           37.07%            10 /  2 / 16103
    met2            598747        194443           32.47%             2 /  9 / 10735
    met3            628501        207876           33.07%            10 /  2 / 12385
    met4            426947        107130           25.09%             2 / 10 / 9340
    met5             73905         17177           23.24%             2 /  1 / 973
    Total          2283156        732375           32.08%            26 / 24 / 49536

Average use is only 32%, so the overflow is local. Over half of it (24,491 of
46,506 in the congestion report) lies in x 1,500 to 2,000 um and y 600 to
1,000 um, which is the west half of the queue cluster ((1,467.9, 579.0) to
(2,577.8, 816.3) um) and the south mouth of the central channel above it. The
worst 100 um tile, x 1,700 to 1,800 and y 800 to 900 um, holds 3,198. Another
10,486 lies on gcells with no capacity at all, over the lower right corner of
EM1 and across SP0.

With 30 rounds the router was still in maze routing after 26 minutes and was
stopped, so the stage runs five. Lighter adjustments (0.2 on met1 and met2,
none above) made the router stop with ``GRT-0228`` (edge usage above its
limit) in the pair channel between EM0 and EM1.

With global-route parasitics and the clocks propagated, timing drops well
below the placement estimate (setup -1.658 ns and TNS -157.7 ns at ss, hold
-0.372 ns over both corners). The worst setup path runs from ``issued`` to
``iss_data[33]`` (14.0 ns from clock to data, with 0.45 ns lost to skew), and
the worst hold path at ff
from ``cache_start[15]`` to ``append_write_value[18]`` (-0.313 ns). No repair
runs at this stage yet.

Failed or not checked
---------------------

- ``scan_en`` reaches all 8,815 scan flops unbuffered from placement on, with a
  slew of 192 ns against the SDC's 0.75 ns. It was asked for as a placement fix.
- The ``wmask0`` pins of BT0 and BT1 are tied through one long constant net
  each (2.19 ns and 2.68 ns of slew), which repair_design does not touch.
- The ``clk0`` and ``clk1`` pins of BT1 and ``clk1`` of EM3 exceed 0.75 ns of
  slew (0.97, 0.85 and 0.80 ns at ss) on their long leaf wires.
- ``repair_clock_nets`` after connecting the macro pins changed nothing, so
  the long leaf wires stay unbuffered.
- The shift mode was not timed, sign-off was not run, and the clock slew at
  typical and the skew of the port registers were not measured.
