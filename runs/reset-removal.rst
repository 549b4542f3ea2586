Run reset-removal: removal of the reset synchronizers in shift mode
===================================================================

Run run5's sign-off missed removal in ``shift`` by 0.641 ns at ss, at
``u_axi_reset.stage1_q`` and ``u_core_reset.stage2_q``: the reset port, timed
from the registers' mean clock arrival with a minimum input delay of 0, reaches
the flop 0.2 ns after the reference edge, while the flop's own clock comes
0.15 ns later and its removal time is 0.69 ns.

Attempts
--------

1. Hold repair on the reset ports' nets (run run3). Two delay cells on the
   port net met removal but took the func bound of ``rst_n`` (``set_max_delay
   10`` from the port) to -2.316 ns, since the same net feeds the test-mode
   select and through it every register. The shift repair has left these nets
   alone since.
2. One ``dlygate4sd3_1`` ahead of each synchronizer's two reset pins only
   (trial on run6's tree-stage database, ``flow/lib/cts_shift.tcl`` with the
   cell inserted, not committed). Shift-mode hold after repair rose from
   -0.982 to 0.100 ns on the placement estimate, but the func bound from
   ``rst_n`` to ``u_core_reset.stage1_q/RESET_B`` fell from 0.038 to
   -1.975 ns: in func the port's input delay leaves 0.04 ns of the 10 ns.
3. A false path in ``shift`` from the reset ports to the four synchronizer
   flops' reset pins (``flow/mcs/mcs_shift.sdc``). With ``test_mode`` at 1 each
   reset synchronizer passes its port to its output (``mcs_reset_synchronizer``:
   ``rst_async_n = test_mode ? rst_n : stage2_q``), so ``stage2_q`` drives only
   the deselected select input and ``stage1_q`` only ``stage2_q``: their
   recovery and removal judge a state that nothing reads in that mode.

Proof of the exception
----------------------

``scripts/check_reset_bypass.tcl`` reads a database with a mode's SDC and
fails unless every timed path from ``stage2_q`` stops at a combinational
input whose arcs the mode's constants disable, and every path from
``stage1_q`` ends at ``stage2_q/D``. ``make check-sdc`` runs it on the placed
database (in CI) and ``make signoff`` on the final one:

.. code-block:: text

   check_reset_bypass: u_core_reset.stage1_q reaches u_core_reset.stage2_q/D alone, and u_core_reset.stage2_q stops at _83465_/A0
   check_reset_bypass: u_axi_reset.stage1_q reaches u_axi_reset.stage2_q/D alone, and u_axi_reset.stage2_q stops at _83464_/A0
   check_reset_bypass: mcs_shift.sdc PASS

Run with the func SDC on the same database, where ``test_mode`` is 0, it fails
as it should, with 1,016 register reset pins reached from the two
``stage2_q`` flops.

The shift stage of run6's tree database, rerun with the new SDC, wrote a
database identical to the old one (same MD5), since the repair had left the
reset nets alone in both cases; shift-mode hold after repair reads 0.100 ns
on the placement estimate, where it read -0.958 ns with the removal checks in.
