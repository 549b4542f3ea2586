Run td-global: timing-driven global placement
=============================================

The first global placement of the real netlist (57,041 cells after synthesis,
10,591 scan flops) used ``global_placement -timing_driven`` at a target
density of 0.60 with eight threads. It ran for 25 minutes without reaching
the end of its Nesterov iterations and was stopped. The same placement
without ``-timing_driven`` finished in 139 s (458 iterations, final overflow
0.0997).

Cause
-----

Timing-driven mode repairs the design virtually at each reweighting
overflow. Before repair the netlist holds unbuffered nets of very high fanout
(the ``clk`` reset tree drives 1,727 pins through one ``mux2``, and
``scan_en`` drives every scan enable), so each virtual repair is long. The
placement without it reported these lines::

    plain: wns -70.339 ns, tns -153861.532 ns
    1727    8.84   70.25   46.54   47.17 ^ _89581_/X (sky130_fd_sc_hd__mux2_2)

The -70 ns is the unbuffered reset fanout and disappears in placement
repair.

Fix
---

Global placement runs without ``-timing_driven``. Timing is repaired in the
placement repair stage. CI reaches global placement in about 6 minutes.

======================== ================= =================
Figure                   Timing-driven     Plain
======================== ================= =================
Global placement time    over 25 min       139 s
Final overflow           not reached       0.0997
======================== ================= =================
