Run placed-met: placed timing within the target
===============================================

This run took the RTL as it stood at about 22:05 through the committed flow,
with the queue cluster. The netlist fell to 49,677 cells (386,780 um2), so the outline followed the
46% rule down to 4,018.1 x 1,338.2 um. CI ran to global placement and its
checks in 6.0 minutes, and placement repair took 1,475 s.

The placed design meets the stage target (worst setup slack no worse than
-0.67 ns at ss_100C_1v60 in func)::

    repair: wns -0.122 ns, tns -0.190 ns
    detail: wns -0.192 ns, tns -0.385 ns
    worst slack min 0.053

============================= ============== ==============
Figure                        queue-cluster  placed-met
============================= ============== ==============
Synthesized cells             62,200         49,677
WNS placed                    -1.927 ns      -0.192 ns
TNS placed                    -167.8 ns      -0.385 ns
Violating endpoints           432            5
Minutes to detailed placement 40.1           27.1
============================= ============== ==============

Five endpoints remain below zero: ``locate_index[0]`` to ``iss_data[33]``,
``[35]`` and ``[54]`` (-0.192 ns at worst), and BT1's read data into
``u_band_table.read1_q[35]`` and ``[36]`` (-0.037 ns). The floorplan check
passes on the legalized design, with the ECO room at 42.9%, 26.7%, 41.0% and
17.3%.

Not checked here: the shift mode's slack (its constraints pass check_setup and
the early sign-off run), hold at the fast corner, and routing. The clocks are
ideal until the tree is built.
