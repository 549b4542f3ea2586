Run run18: the reset nets kept from repair, and useful skew held near the mean (not adopted)
=========================================================================================

Run run18 is the flow of branch ``skew-cap`` at commit f8fa9c6 (main's flow of
run16 and run17 with two changes), from run16's tree database (the tree
stage's repair and everything after it were run again). It was made by
``ROUTE_ALLOW_OVERFLOW=1 make final`` on ``FLOW_CPUS`` 0 to 14 (12 threads in
detailed routing, beside two ECO runs) and ``make signoff-base
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14``; no ECO was built on it.

The changes
-----------

1. ``flow/lib/reset_nets.tcl`` sets dont_touch on the reset ports' nets up
   to the synchronizers and the test-mode select, in the tree stage's repair
   as well as in the shift-mode hold repair, which had it before. In run16
   the tree stage's setup repair put ``rebuffer12546`` (buf_2, 0.206 ns at
   ss) between ``rst_n``'s input buffer and ``u_core_reset.stage2_q``, and
   the func bound of 10 ns from the port, counted from a reference register
   clocked at 4.82 ns, missed by 0.074 ns.
2. Useful skew holds each register's clock within 0.95 ns of the mean
   arrival of ``clk``'s registers on the estimate (``useful_skew_spread`` in
   ``flow/mcs/route.tcl``), since in shift every scan flop is a port
   register and run16's skew put ``u_select.final_index_q[2]`` 1.9 ns after
   the mean.

Figures
-------

=============================================== ============== ==============
Figure                                          run16          run18
=============================================== ============== ==============
Global route: overflow                          184 in 36      191 in 33
                                                gcells         gcells
Global route: setup after repair and skew       -1.785 ns      -1.953 ns
Useful skew                                     29 cells       14 cells (3
                                                               registers held
                                                               at 5.97 ns)
Router violations after eleven rounds           1,052          1,247
Route repair's extraction: setup                -1.693 ns      -2.172 ns
Sign-off: setup at ss, ``func``                 -2.053 ns, 87  -2.982 ns, 96
                                                endpoints      endpoints
Sign-off: ``rst_n`` recovery in ``func``        -0.074 ns      +0.063 ns
Sign-off: hold, worst corner                    +0.049 ns      +0.015 ns
Sign-off: port-register spread, func / shift    met / 1.922 ns 0.535 / 1.472
                                                               ns
Sign-off: clock-pin slew at tt                  742 ps         1,158 ps
Sign-off: slew / capacitance pins at ss         130 / 1        166 / 0
Sign-off: router violations, antennas, DRC, LVS 996, 1,494,    1,155, 1,451,
shorts                                          188, 95        168, 91
Sign-off: power, IR drop                        118.96 mW,     119.11 mW,
                                                0.536%         0.536%
=============================================== ============== ==============

Sign-off is SIGNOFF OPEN with 22 checks passed and the same seven open. The
reset change did what it was for: ``rst_n`` now reaches
``u_core_reset.stage2_q/RESET_B`` through its input buffer alone (a buf_6,
0.191 ns) and the recovery meets its bound with 0.063 ns. The skew cap cost
setup: three select registers were held at 5.97 ns, the skew gained 0.17 ns
less on the global route, and sign-off read -2.982 ns from ``lane_index[2]``
to ``u_select.candidate_index[20]``. The shift spread fell to 1.472 ns, its
worst now the lane register ``u_lane0.prefetch_ok_q`` (6.12 ns), which the
skew does not touch, so the cap alone cannot meet 1.2 ns. The mean arrival
rose from 4.588 to 4.648 ns and the func port registers spread by 0.535 ns
(``cpl_data_reg[5]`` at 5.183 ns); the clock-pin slew rose to 1,158 ps at
``entry_lba[715]/CLK``; neither was traced in this session. Of the router's
1,155 violations at sign-off, 883 lie at the EM0/EM1 pair-channel mouth.

Run16 stays the latest build. The reset change is wanted on its own; the
skew cap, as built, is not.
