Runs eco5 and eco5b: the ECO on run5's routed base
==================================================

``make eco-final`` with ``ECO_BASE=build/run5/mcs.odb`` (run5's detailed
route, kept aside) and four threads, then ``signoff run`` of a scratch copy
of ``signoff/mcs_eco.toml`` whose files name that result and whose
``[frozen]`` start is run5's final database (the renamed copy of run
port-names for eco5b).

eco5: the ECO stage of commit bb9bd4b
-------------------------------------

73 cells and 45 diodes added (118), none of the base's moved; 436 nets
routed in 472 s with 106 router violations on them, then 206 nets in 348 s
after the diode round, 18 nets still over the antenna ratio. The full
sign-off (trial eco5): equiv, frozen (7 of 7), goals, bench, structure,
crossings, placement, grid and gate simulation pass; the new register
``u_lane0.write_pricing`` drove all its loads itself, 921.8 fF at ss against
365.3 fF, with 6.293 ns of slew at ``eco_lane_select_0/B``; each lane's
select at the ``dout`` row loaded its kind register (``u_lane0.l1_kind_q[0]``
427.1 fF against 102.5 fF); LVS found 129 shorts against the base's 94; setup
-5.156 ns at ss.

eco5b: buffers on the ECO's long nets
-------------------------------------

The register sits in the seek copies' room (R8) and its load and read-back
logic by the CONTROL gate in the north band, about 1,200 um away, and each
lane's select fed 16 muxes along a ``dout`` row far from the lane's kind
register. The ECO stage now drives each way across with a ``buf_8``, puts
each select by its kind register and drives its muxes through a ``buf_8``:
80 cells and 45 diodes (125). 460 nets routed in 929 s (the cores were shared
with run6's detailed routing), 128 violations on them, 10 nets over the
antenna ratio after the diode round.

``--only electrical,parasitics,goals,frozen,equiv`` (trial eco5b): equiv and
frozen pass, parasitics complete at every corner.

================================== ====================== ======================
ECO-owned pin at ss                eco5                   eco5b
================================== ====================== ======================
``u_lane0.write_pricing/Q``        921.8 fF (365.3)       within limits
``eco_lane_select_0/B`` slew       6.293 ns (0.75)        within limits
``u_lane0.l1_kind_q[0]/Q``         427.1 fF (102.5)       within limits
``eco_lane_select_0/X``, ``_1/X``  (at the row)           375.5 and 341.9 fF (297.6)
``eco_control_decode/X``           within limits at ss    228.8 fF (99.8)
================================== ====================== ======================

After eco5b the stage puts each lane's muxes' buffer halfway between the
select and the row, and takes ``and4bb_4`` for the CONTROL read decode; that
form has not run on run5's base.

The seek copies' ``dout`` pins (review item R8) stay over their 27.56 fF
limit on eco5b: ten of ``u_seek_table.u_copy0``'s and one of ``u_copy1``'s at
ss, worst ``dout0[23]`` at 36.59 fF, since each lane's mux joins the low and
the high ``dout`` net where the lane's own path leaves the low one.
