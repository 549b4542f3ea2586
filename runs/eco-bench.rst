Run eco-bench: the write-pricing bench of revision mcs_eco
==========================================================

``make eco-bench`` copies the RTL, testbench, models and tests to
``build/eco/src``, applies ``eco/rtl.patch`` and ``eco/tb.patch``, and runs
lock, design, bench, mutants and coverage through ``signoff`` on the copies
(``signoff/mcs_eco.toml`` with ``--only``). The bench has the ten base runs and
``+test=write_pricing +seed=11`` (review item R9), which sets and clears
``CONTROL[1]`` with an empty queue and with reads, writes and destage moves
queued, prices a write at and one unit short of its write seek, and checks
every offer against the reference model with the same switch.

============================================== ========================= =========================
Check                                          Patched bench, base RTL   Patched bench, patched RTL
============================================== ========================= =========================
Ten base runs                                  pass                      pass
``write_pricing``                              fail, 62 errors           pass
Lines and branches covered                     .                         100% and 100%
Mutants caught                                 .                         29 of 30, 18 of 20 in
                                                                         control
============================================== ========================= =========================

On the base RTL the run fails at its first check of the bit::

   ERROR [309259 ns] cycle 23195: CONTROL with write pricing set reads 00000001, expected 00000003
   ERROR [310079 ns] cycle 23257: offer of tag 6 (opcode 1, lba 0020b000, price 1537), expected tag 14 (opcode 0, lba 00604ceb, price 664)

The run also passed with seeds 1 to 24 on the patched RTL, and each of
them failed on the base RTL. It simulates about 37,000 cycles in 0.37 s.

No offer is compared while the CONTROL write is in flight, and the check
resumes 23 cycles after the write response, once the pass that was running
has ended and a whole new pass has completed. Offers made in that window are
therefore not checked against either pricing, and offers made while commands
are flowing in the last phase are checked for protocol and completions only.
The mutant survivors are a band-table mutant and the AXI read preference after
``axi_rst_n`` (base logic). Gate-level simulation of the patched netlist has
not been run.
