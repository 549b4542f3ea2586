Run run6: split clock nets, the repaired global route and the renamed port registers
====================================================================================

``make final`` with ``ROUTE_ALLOW_OVERFLOW=1`` and ``FLOW_CPUS=0-13`` on the
build folder of run5, from the tree stage on. Changes from run5:

- commit 4da8c05: the incremental global routes read their congestion from
  GRT-0115, a second electrical repair follows setup repair on the global
  route, and the box repair is off;
- commit 977d358: the tree stage buffers every clock net longer than 500 um
  (``split_long_clock_nets``) before it balances the gated branches;
- commit d680154: the final stage renames the 126 registers that bear port-bit
  names (run port-names);
- commit d5ab73b: the shift SDC's false path to the reset synchronizers' own
  flops (run reset-removal); the shift stage wrote the same database.

Placement is run5's (the stages up to detailed placement were up to date):
legalized HPWL 7.47 m after the tree stage.

Tree and global route
---------------------

``repair_clock_nets -max_wire_length 500`` found 116 clock nets over 500 um
and inserted 144 buffers (143 kept after the tree clean-up); the balance step
then added 41 delay cells. The tree stage's repair ended at +0.058 ns
(run5: -0.037 ns) on the placement estimate, and the shift stage at -0.958 ns
of hold before the false path (the reset ports' removal).

================================================ ============== ==============
Figure on the global-route estimate (ss)         run5           run6
================================================ ============== ==============
Overflow after the first route                   112 in 31      144 in 32
                                                 gcells         gcells
Global-route wire length                         --             10.05 m
Setup before repair                              -3.903 ns      -2.958 ns
Setup after repair                               -2.011 ns      -2.259 ns
Total negative slack after repair                -83.225 ns     -31.171 ns
Hold after repair (ff)                           0.059 ns       0.068 ns
Stage time                                       26 min         26 min
================================================ ============== ==============

The worst path still runs from ``lane_index[2]`` to ``u_select``'s candidate
registers, but its clock skew fell from 1.585 ns (launch 5.420 ns, capture
3.835 ns) to 0.546 ns (4.398 against 3.852 ns). What is left is the data
path itself, about 14.5 ns at ss: ``_58187_`` drives 0.492 pF across the
strip and the path crosses eight repeaters (``wire2099`` to ``wire2107``)
between the lanes east of SP1 and the select logic. Run5's lane clock net
``clkbuf_2_1__f_lane_clk`` spanned 1,422 um (one leaf 1,190 um from the rest)
with 714 fF extracted.

Detailed routing
----------------

The violations by round were 111,831, 68,751, 64,223, 20,467, 10,077,
6,971, 5,834, 4,969, 4,116, 3,024, 1,494 and 908 (run5: 845), in 87 min on
14 threads. 710 of the 908 lie in run5's box at the mouth of the EM0/EM1 pair
channel (x 660 to 860 um, y 500 to 860 um), 631 on met1 and 259 on met2, 659
shorts. The 479 standard cells in x 740 to 820 um, y 560 to 740 um hold 82
``wire`` and 15 ``load_slew`` repeaters of repair and the queue's
``entry_lba`` registers with their xor/xnor comparators: long nets that cross
that corridor get their repeaters there, on top of the comparators' pins.

The repair stage's own extraction read setup -3.771 ns, hold -0.020 ns, 588
slew and 18 capacitance violations on the routed database.

Sign-off (``make signoff SIGNOFF_FLAGS=--record``, both revisions)
-------------------------------------------------------------------

The base reached SIGNOFF OPEN with 22 checks passed (run5: 19): parasitics,
power and IR now pass.

================================================ ============== ==============
Figure (sign-off)                                run5 (trial5r) run6
================================================ ============== ==============
Setup at ss (func)                               -5.060 ns      -4.540 ns
Endpoints missing setup                          420            337
Hold, worst corner                               -0.004 ns (tt) +0.005 ns (tt)
Shift removal at ss                              -0.641 ns      met (false
                                                                path, proven)
func recovery, rst_n to its synchronizer         met            -0.085 ns
Clock-pin slew at tt                             1,535 ps       821 ps
Port-register spread, func / shift               0.519 / 1.928  0.536 / 1.729
Pins over the slew limit at ss                   1,035          849
Pins over capacitance at ss                      8              11
Parasitics                                       96 nets short  complete
Power on the workload                            stopped        118.73 mW
Static IR drop (VDD)                             stopped        0.534 %
                                                                (9.62 mV)
Antenna nets                                     1,550          1,608
LVS shorts                                       94             81
DRC results                                      135            2,384
================================================ ============== ==============

2,191 of run6's DRC results (and as many ``Min_Area/met3`` router results)
are met3 minimum-area faults that the route repair stage made: it ran OpenRCX
in the session that saved its database, OpenRCX rewrote the wires of 67,303
nets (``scripts/compare_wires.py`` against the routed database), and the
router's minimum-area patches were lost. Run5's trial had streamed the routed
database directly. Commit d631406 extracts in a session of its own and
copies an unclean route through; the final database then equals the routed
one (same MD5), and the sign-off runs of the release follow from there.

The ``mcs_eco`` run of this build was stopped during its DRC check, once the
fault above was found; its finished checks matched the base's (setup
-4.682 ns, 900 slew and 24 capacitance pins at ss, 119 LVS shorts, frozen,
equiv and goals passing).
