Release 1.0
===========

Commit d631406 (flow of run run6 with the route repair stage's fix), on the
build folder of run6. Neither revision is signed off.

Commands
--------

.. code-block:: text

   ROUTE_ALLOW_OVERFLOW=1 FLOW_CPUS=0-13 make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6
   signoff run signoff/mcs.toml --release -j 3 --out build/signoff/mcs_release
   signoff run signoff/mcs_eco.toml --release -j 3 --out build/signoff/mcs_eco_release

``make signoff`` reran the route repair stage (now a file copy of the routed
database, same MD5), the final stage and the GDS, then the base's scan-shift
check, the reset-bypass proof and its sign-off, and beside them the ECO stage,
its held-wire and scan-shift checks, its sign-off and the ``dout`` load check.

Verdicts
--------

============================ ============================================================
Run                          Verdict
============================ ============================================================
``mcs``, ``--record``        SIGNOFF OPEN, 22 passed; open: routing, antenna, drc, lvs,
                             slack, clocks, electrical (``runs/signoff.csv`` written)
``mcs``, ``--release``       SIGNOFF FAIL, 23 passed; failed: routing, antenna, drc, lvs,
                             slack, clocks, electrical
``mcs_eco``, ``--record``    killed by the machine's memory limit during its slack and
                             electrical checks, with four sign-off runs at once; lock,
                             design, size, structure, equiv, coverage, bench, crossings,
                             placement, grid and frozen had passed and antenna was open
``mcs_eco``, ``--release``   SIGNOFF FAIL, 23 passed; failed: routing, antenna, drc, lvs,
                             slack, clocks, electrical, record (its rows in
                             ``runs/signoff.csv`` were run4's)
============================ ============================================================

Own checks on the release databases
-----------------------------------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 8781 scan flops, 2048 bits compared, no mismatch (87.3 s)
   check_reset_bypass: mcs_shift.sdc PASS
   eco: added 127 cells
   compare_wires: 66866 nets with wires held word for word, 4 without wires in both
   compare_wires: 485 base nets routed by the ECO, 80 nets added, 0 removed
   compare_wires: PASS, every net outside the routed list has the base's wires
   SCAN SHIFT PASS: 8 chains, 8782 scan flops, 2054 bits compared, no mismatch (94.2 s)
   dout_load: 128 pins, worst 37.89 fF at u_seek_table.u_copy0.u_macro/dout0[19], 15 over 27.6 fF

The ``dout`` load check fails (R8), and with it the ``make signoff`` target.

Base figures (``--record``)
---------------------------

Setup -4.545 ns at ss (340 endpoints), +1.834 ns at tt, +2.808 ns at ff;
hold +0.005 ns at tt, +0.007 ns at ff; ``rst_n`` recovery -0.088 ns; power
118.73 mW; static IR drop 0.534% (9.62 mV); clock-pin slew 825 ps at tt;
port-register spread 0.544 ns (func) and 1.733 ns (shift); 851 slew and 11
capacitance pins at ss; 838 router violations by sign-off's count; 1,608
antenna nets; 175 DRC results; 81 LVS shorts; 8.64 m of wire, 672,060 vias.

Views
-----

``make views`` and ``make eco-views`` wrote the netlist, SPEF at three
corners, Liberty at three corners and both mode SDCs of each revision, and
refused the abstract of each: ``views: an obstruction at 12.54 534.7 13.8
604.3 lies across the VDD strap at y 566.72 beyond its end``. The router ran
five signal nets on met5 in the west margin (``net10615``, ``net13676``,
``net13812``, ``_13317_`` and a queue clock net). The base's timing models
read back with ``check_timing_model: pass`` (clock-to-output 5.256 to 7.492 ns
on ``clk`` at ss). Commit 1ea79d2 blocks met5 outside the strap ends at global
routing; it has not been run.

``mcs_eco`` figures (``--release``)
-----------------------------------

Setup -4.682 ns at ss (355 endpoints); hold +0.009 ns; ``rst_n`` recovery
-0.085 ns; power 118.97 mW; IR drop 0.537%; 80 cells added by the sign-off's
count (the 47 diodes not counted as cells) and none moved; 921 slew and 22
capacitance pins at ss, the ``dout`` pins of ``u_copy0`` among them (worst
``dout0[19]`` 37.89 fF); 909 router violations by sign-off's count; 1,582
antenna nets; 186 DRC results; 114 LVS shorts (33 more than the base, on
the ECO's rerouted nets); frozen, equiv, bench, coverage, mutants, goals
(``cells_added`` and ``cells_moved``), gate simulation, parasitics, power and
IR pass.

After the release runs, ``signoff run signoff/mcs_eco.toml --record --only
size,placement,exceptions,slack,power,ir`` renewed the ``mcs_eco`` rows of
``runs/signoff.csv`` that the release run's record check had found stale
(cell area, exceptions, excepted endpoints, setup, hold and power); its other
rows, such as the wire length, were within their tolerance and stay run4's.
