Run signoff-first: the first full sign-off run
==============================================

``signoff run signoff/mcs.toml -j 8 --record`` (signoff 1.6d) on the
database of run first-route, which the flow of commit 90f14bd builds
(``make final``). Both modes (``func``, ``shift``) at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95; the run took 26 minutes. Its figures are in
``runs/signoff.csv``. The routing of that database is not converged (four
rounds of detailed routing, 78,921 router violations), so the run measures
a dirty layout, as planned for this first pass.

Verdict: **SIGNOFF FAIL**. 18 checks passed; failed: structure, power, ir,
parasitics; open (listed in ``signoff/pending``): routing, antenna, drc,
lvs, slack, clocks, electrical.

Checks
------

=========== ======= =============================================================================
Check       Result  Figure or first item
=========== ======= =============================================================================
lock        pass    the locked limits are included unchanged
design      pass    14 of 14
size        pass    50,938 synthesized cells against the ceiling of 72,000
structure   fail    10 constant outputs and 4 unread inputs not listed under ``[[allow]]``
equiv       pass    6 of 6, compared with ``scan_en`` = 0
bench       pass    14 of 14
coverage    pass    lines 100%, branches 100%
mutants     pass    96.7% and 95.0% (control) killed
gatesim     pass    20 of 20
crossings   pass    8 of 8
grid        pass    7 of 7
placement   pass    4 of 4
macros      pass    11 of 11
corners     pass    12 of 12
constrained pass    19 of 19
exceptions  pass    3 of 3
sdc         pass    23 of 23
rtl         pass    7 of 7
goals       pass    accepts 1.0 a cycle, issue latency 5 cycles, re-rank 5 cycles beyond the sweep
parasitics  fail    55 of 65,108 loaded nets without full parasitics at ss (port nets such as axi_rdata and cpl_data)
power       error   the parasitics do not fit the layout (pin ``cpl_data[17]:14`` not found)
ir          error   as power
antenna     open    1,221 nets over the antenna ratio (no antenna repair in this run)
routing     open    26,465 violations by signoff's count: 6,414 met1 spacing, 3,137 met2, 1,166 met3, 373 met4 and shorts
drc         open    9,767 violations: 4,876 m1.2, 2,178 m2.2, 804 m1.7, 799 m3.2, 340 m4.2, 307 m2.7, 261 ct.2
lvs         open    379 shorts; 195 wires touching the inner met2 of a seek-table SRAM at its north edge
slack       open    see below
clocks      open    port-register spread 1.102 ns at ss (limit 0.5); clock-pin slew 422.5 ps at tt (limit 150)
electrical  open    2,991 pins over the 0.75 ns slew limit at ss, worst ``wire6632/A`` at 2.855 ns; 51 over capacitance
=========== ======= =============================================================================

The structure failures are interface facts: ``iss_data[17:12]`` and
``[7:6]`` are reserved and driven 0, the low bit of ``axi_bresp`` and
``axi_rresp`` is 0 since the slave answers only OKAY and SLVERR, and the
byte-offset bits of the AXI addresses are unread since registers are
words (Miyazaki-MCS interface, sections on the issue port and the register
slave). Commit fc6adb8 lists them under ``[[allow]]`` with those reasons;
``signoff run --only structure`` then passes 7 of 7. The parasitics, power
and IR failures follow from the unconverged routing: the port nets that
lack parasitics are those that the router left open or shorted, and the
power and IR analyses stop on the same nodes.

Worst paths
-----------

========================== =========== ======================================================================
Item                       Slack (ns)  Path
========================== =========== ======================================================================
setup, func, ss            -4.324      ``candidate_kind[15]`` to ``iss_data[33]``; 396 of 18,073 endpoints miss
recovery, func, ss         -1.321      ``rst_n`` to ``u_core_reset.stage1_q/RESET_B``; 2 endpoints
hold, func, ss             -0.153      ``cmd_data[61]`` to ``lookup_band[9]``; 15 endpoints
hold, func, ff             -0.100      ``cmd_valid`` to ``u_band_table.lookup_enable_q``; 53 endpoints
removal, shift, ss         -1.045      ``rst_n`` to ``u_core_reset.stage1_q/RESET_B``; 82 endpoints
========================== =========== ======================================================================

The setup path has 16.7 ns of data delay on routed parasitics, against
about 13 ns on the placement estimate: detoured wires load ``inv_1`` and
``nor2_4`` cells to 1.26 ns of slew, and no repair runs after routing. The
reset paths count from an input delay of 5.3 ns at the mean clock arrival,
which is 5.79 ns on routed parasitics at ss, so the bound of 10 ns is
passed before the reset leaves its input buffer. The hold and removal
misses at ports come from the same tree: port registers sit up to 1.10 ns
from the mean arrival. The first three tree stages (the port buffer, the
register-tree root and the first branch) drive 335, 519 and 445 fF and take
2.5 ns at ss before the tree branches.

Congestion
----------

Global routing ended at an overflow of 1,344. Of the 1,174 that its
congestion report lists by gcell, 568 lie on gcells over the macros, where
the SRAM views leave no capacity, and most of the rest in the queue cluster
and the lane channel. Detailed routing and
signoff's routing check place the violations in the queue cluster between
the extent map row and the seek copies (x 1,750 to 2,250 um, y 500 to
875 um). After the tree the cells there fill 45 to 79% of each 50 um tile
against a global placement target of 35%, since placement repair adds 43%
to the cell area (11,429 buffers and 8,203 resized cells) after global
placement has spread the cells.

Layout
------

``runs/first-route-routed.png`` shows the final database with fill;
``runs/first-route.png`` the same block after global routing.
