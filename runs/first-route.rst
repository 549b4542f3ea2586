Run first-route: the flow from RTL to detailed routing
======================================================

This run took the frozen RTL (commit b93baf3) through the committed flow in
``build/mcs`` with ``make final``, from synthesis on (the stages after the tree were rerun
as the flow changed, each from its saved input), with the settings of
commit d283ba2: placement at density 0.35 with the two crossing blockages,
the clock tree with the gates and far macro pins on the register tree, and
global routing with light derates (run spread-route gives the trials
behind each).

Clock tree
----------

Measured by ``scripts/clock_report.tcl``, one corner loaded at a time, on
placement parasitics after repair::

    clock    group   sinks    min_ns   mean_ns    max_ns   skew_ns
    clk      free     3969     4.133     4.970     5.722     1.588   (ss)
    clk      gated    4722     4.663     5.063     5.498     0.835   (ss)
    clk      macro      16     4.208     4.986     5.708     1.500   (ss)
    clk      free     3969     1.666     1.998     2.297     0.631   (ff)
    axi_clk  free      100     1.313     1.329     1.354     0.041   (ss)

Every ECO room strip holds an ungated ``clk`` leaf, which the report checks.
The spread of the free registers (1.59 ns at ss) is the tree builder's,
since the gates now hang on its nodes. It is the first thing to cut.

Timing
------

============================================ ============= ============= ============
Figure (ss, func)                            Tree          After repair  Global route
============================================ ============= ============= ============
Worst setup slack                            -1.281 ns     -0.882 ns     -1.862 ns
Total negative slack                         -52.94 ns     -2.06 ns      -74.78 ns
Worst hold slack (ff)                                      0.050 ns      -0.069 ns
============================================ ============= ============= ============

The tree stage repaired setup and then hold with both corners loaded (619
hold buffers). After repair the only misses were the bound on ``rst_n``
(``_83465_/A1``, the test-mode reset multiplexer, -0.882 ns) and two
paths close to it. The reset input counts its 5.3 ns from the registers'
mean clock arrival, so at a mean of 5.0 ns it needs a tree near 4.4 ns to
meet the 10 ns bound.

On the global-route estimate the worst paths run from ``candidate_kind[15]``
to ``iss_data[33]`` on the south edge (-1.862 ns) and the reset bound reads
-1.335 ns. Slew on a few long repair wires reads up to 2.23 ns against the
SDC's 0.75 ns (``wire6632``), since repair_design was not run on the routed
estimate: it took 20 minutes there and repair_timing 22 without a gain,
and the incremental reroute after them stopped on the residual overflow
(``GRT-0232``). The flow now leaves timing repair to the tree stage.

Routing
-------

Global routing overflowed by 1,344 (0.14% of a demand of 935,463), round
the seek copies, against 49,536 in run first-tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            876462        332484           37.93%             3 /  0 / 334
    met2            855863        271450           31.72%             1 /  4 / 346
    met3            711724        219910           30.90%             4 /  1 / 360
    met4            503759         86876           17.25%             1 /  4 / 263
    met5            129368         24743           19.13%             2 /  0 / 41
    Total          3077176        935463           30.40%            11 /  9 / 1344

Twenty rounds of rip-up raised the overflow to 1,950, so detailed routing
was allowed to start on it (``flow/mcs/route.tcl``). Antenna repair on the
routed estimate ran for over 25 minutes without finishing and was moved to
detailed routing.

The detailed router left 130,679 violations after its first round (15
minutes on 8 threads). That run was stopped, and the stage was capped at
four rounds on 14 threads (``flow/mcs/route.tcl``) so that a database and a
GDS exist for this landing:

======= ============
Round   Violations
======= ============
0       148,221
1       130,679
2       89,971
3       78,921
======= ============

Of the listed markers, shorts and metal spacing dominate (the report lists
up to 10,000 of each), with 259 cut spacing and 59 cut shorts. The picture
of the routed block shows signal wires across the seek copies, where the
global router had put them. Fill, the final database, DEF, netlist and GDS
(150 MB, streamed with the kit's cell and SRAM layouts) were written from
this database by ``make final``. ``make scan-shift`` on the final netlist
passed: eight chains, 8,781 scan flops, 256 bits each, no mismatch.

Not run
-------

The full sign-off run, antenna repair, hold and setup on routed
parasitics, the ``shift`` mode, power, IR, DRC and LVS. With 78,921 router
violations left they would only confirm that the layout is not clean, so
they wait for detailed routing to converge, and stand in
``signoff/pending``.
