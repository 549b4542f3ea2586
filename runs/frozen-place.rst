Run frozen-place: placement of the RTL of this landing
======================================================

The RTL of commit 8575035 (the ``iss_ready`` change, the offer index and
issued entry from registers, the ORDER overlap clause) was synthesized and
placed with the committed flow, from an empty stage folder, by
``make place``. Synthesis gave 50,946 cells (390,994 um2), and the floorplan sized the core
at 4,021.3 x 1,341.0 um for 46.0% (cells and the 2,088,656 um2 of macros over
5,392,429 um2).

Timing at ss_100C_1v60 in func, placement parasitics, ideal clocks::

    repair: wns -0.033 ns, tns -0.033 ns
    detail: wns -0.049 ns, tns -0.049 ns

============================ =============== ===============
Figure                       placed-met      frozen-place
============================ =============== ===============
Synthesized cells            49,677          50,946
WNS after detailed placement -0.192 ns       -0.049 ns
TNS after detailed placement -0.385 ns       -0.049 ns
Hold (ideal clocks)          0.053 ns        0.053 ns
Global placement overflow    0.0993          0.0991
Placement repair             about 25 min    24.6 min
============================ =============== ===============

The only violating endpoint is ``u_band_table.read1_q[34]``, captured from
BT1's ``dout1``. The capture registers of the table macros are placed near
their loads in the centre, far from the macros, so the read data crosses
about 5 ns of buffered wire after the falling-edge read. Placing those
registers in front of their macro's ``dout`` pins is the next floorplan step.
The stage target (no worse than -0.67 ns) is met. ``make check-place``
passes: utilization, halos, blockages, pin sides, macro orientation and edge
distance, the ECO room at 14.9 to 38.3% density, and eight balanced chains
(seven of 1,241 flops on ``clk``, one of 94 on ``axi_clk``).

Not checked in this run: hold at the fast corner, the ``shift`` mode, and
anything after placement.
