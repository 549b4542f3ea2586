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
