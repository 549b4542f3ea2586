Project checks seen failing on a bad input
==========================================

Each check that the project writes was run once on a deliberately broken
input, to show that it fails. The broken inputs lived under ``build/`` and
were removed afterwards.

* ``make xcheck``: an RTL copy with the reset of ``axi_bvalid`` removed
  reported ``axi_bvalid is x`` and exited 1. A second copy with the reset of
  ``cmd_ready_q`` removed reported ``cmd_ready is x``.
* ``make check-floorplan-bad``: a setup copy with the row-end gap at 4.6 um
  reported the gap and four macro edge distances of 4.6 um, and exited 1.
* ``flow/lib/check_sdc.tcl``: an SDC naming an unknown port, and one leaving
  47 endpoints unconstrained, each stopped with an error.
* ``make check-macro-resets``: the synthesized netlist with
  ``u_seek_table.address_q[0]`` turned into a ``dfrtp`` on the core reset
  reported ``u_seek_table.address_q[0] (sky130_fd_sc_hd__dfrtp_1) reaches
  u_seek_table.u_copy1.u_macro/addr0`` and exited 1.
* ``make model-test``: the reference model with ``CACHE_FULL`` compared by
  ``<=`` failed six tests.
* ``make model``: seven broken variants of the pipeline model and three of the
  command model each reported a violated invariant or a deadlock.
* ``make scan-shift-bad``: two copies of the stitched netlist after global
  placement with one pin of the middle flop of chain 3 (``entry_home[777]``,
  flop 621) tied. With SCD tied high, the trace stopped after
  ``entry_end[211]`` and reported the 621 flops left on no chain. With SCE
  tied low, the trace was clean and the shift found 129 of 256 bits wrong on
  chain 3 and none on the others. The target passes only when exactly these
  failures appear. ``make scan-shift-placed`` on the unbroken netlist
  compared 256 bits on each of the eight chains with no mismatch.
* ``scripts/stream_gds.py``: the final DEF streamed without the two SRAM
  layouts reported ``LEF Cell 'sky130_sram_2kbyte_1rw1r_32x512_8' has no
  matching GDS/OAS cell`` (and the same for the 1 kbyte macro), and the
  script exited 1 with ``KLayout did not write the layout``.
