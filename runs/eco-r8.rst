ECO trial eco-r8: the seek-word muxes by the macro pins (review item R8)
=======================================================================

Review item R8 holds each seek copy's ``dout`` pin to its Liberty limit of
27.56 fF after the ECO. On release 1.0, 15 of the 128 pins were over (worst
37.89 fF at SP0 ``dout0[19]``, ``make eco-dout-load``). Each lane bit's
mux stood midway between its low and high pins, or, where the lane's path
leaves the low half behind a repair buffer, at that buffer. In the second
case the high half ran from its pin, about 97 um away along the face, to the
buffer's place; on SP0's ``dout0`` the high halves also feed the read-back
flops (``seek_rdata``), so those nets came out at 31 to 38 fF.

Both trials ran ``make eco-final`` (``FLOW_CPUS=12-14 ECO_THREADS=3``) on
run6's routed base (``build/mcs/route/mcs_repaired.odb``), then
``signoff run signoff/mcs_eco.toml --only parasitics`` and the loads of
``scripts/dout_load.tcl``'s kind on its ss SPEF.

=========================================== ========= ============ ============ ===============
Placement of the muxes                      Instances Pins over    Worst pin    Router
                                            added     27.56 fF                  violations on
                                                                                the ECO's nets
=========================================== ========= ============ ============ ===============
release 1.0: midway, or at the repair       127       15           37.89 fF     128
buffer (commit d631406)
a buf_2 on every high half that feeds       150       4            32.40 fF     137
other cells, the mux at the low pin
by the high pin behind a repair buffer; a   132       5            30.49 fF     149
buf_2 on the high half only where both
halves feed other cells (commit 067968a)
=========================================== ========= ============ ============ ===============

The flow takes the third form: it leaves 18 instances of room under the goal
of 150, where the second reached the goal exactly. What stays over is the
midway case on SP1 (``dout0[21]`` 30.49 fF, ``dout0[19]`` 29.54 fF,
``dout0[18]`` 27.73 fF, each with an antenna diode of the ECO on it) and
SP0 ``dout0[19]`` and ``dout0[24]``, whose read-back branch alone is long.
R8 is not closed: it needs a buffer at every pin that the ECO touches (up to
128 more instances, over the goal) or shorter ECO routes at the pins. 14 ECO
nets still break the antenna rule after the second diode round.

On run8's base
--------------

In ``make signoff`` on run8's routed base (``ECO_THREADS=4``), the same
form added 88 cells and 30 diodes (sign-off's ``cells_added`` is 88, moved
0), 8 of the seek-word bits with a buffered high half, and left 7 of the
128 ``dout`` pins over 27.56 fF, the worst 38.38 fF at SP1 ``dout0[23]``
(``make eco-dout-load``), a midway mux whose routed branch ran long. The
placement rule lowers the count on both bases but does not bound the
routed length of a branch, so R8 stays open.
