Run first-place: first placement of the real netlist
====================================================

The netlist was synthesized with the default ripple carry map (57,041 cells,
453,024 um2 of cells), giving a core of 4,071.5 x 1,357.3 um at 46%. It went
through scan replacement, plain global placement, placement repair with the
slow and fast corners loaded, and detailed placement.

Detailed placement stopped first::

    [WARNING DPL-0004] Placed in rows check failed (871).
    [ERROR DPL-0033] detailed placement checks failed.

Every failing instance was a tap cell in rows 33 to 43 and 199 to 209, which
lie under the ECO room in front of the seek copies. The legalizer treats a
partial placement blockage (``-max_density 55``) as a hard one, so it saw the
taps there as placed outside any row. The detailed placement stage now makes
those blockages soft before it legalizes. Global placement still honours the
55% limit, and the floorplan check measures the density in the strips after
placement (in the repeated run, 30.2%, 15.1%, 38.9% and 15.2%).

The floorplan check then found chains 1 to 3 broken after repair. Placement
repair had used ``sky130_fd_sc_hd__probe_p_8`` as a buffer on the scan path,
because the dont-use list was given to Yosys only. Every OpenROAD stage now
applies it with ``set_dont_use``.

Timing at the slow corner, func mode, with placement parasitics::

    repair: wns -3.353 ns, tns -1609.015 ns
    detail: wns -3.387 ns, tns -1739.309 ns
    worst slack min 0.053

================================== ======== ===================================
Endpoint group                     Slack    Cause
================================== ======== ===================================
``u_queue.u_dependency.rows_q``    -3.35 ns ``iss_ready`` through ten gates and
                                            2.5 ns of wire to the matrix
``iss_data``                       -2.67 ns winner decision and payload mux in
                                            one cycle
``u_intake.s2_chain_q``            -2.63 ns 16-stage ripple carry chain
``u_seek_table.*/addr0``, ``addr1`` -1.92 ns pass restart to seek address in
                                            one cycle, then the short face
================================== ======== ===================================

The first, second and fourth are long in the RTL and were handed back with
the stage that should be split. The ripple chain led to the Kogge-Stone
carry map in synthesis (run kogge-stone). Placement repair took 30 minutes with two corners loaded, most of
it in ``repair_design`` after the last thousand drivers. Hold was not judged,
since the clocks are ideal before the tree.
