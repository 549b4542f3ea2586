Run kogge-stone: log-depth carries in synthesis
===============================================

In the first placement one of the worst endpoint groups ended a 16-stage
ripple chain of ``nor2`` and ``inv`` cells (``arrive_lba[13]`` to
``u_intake.s2_chain_q[15]``, -2.63 ns). Yosys maps every ``$alu`` and
``$lcu`` to a ripple carry by default, which costs about 0.7 ns a bit at
ss_100C_1v60. Synthesis now runs the coarse script, maps carries with
``techmap -map +/techmap.v -map +/choices/kogge-stone.v`` and then finishes
with ``synth -run fine:``. The RTL also changed between the two runs, so the
table shows both effects together.

=================== =============== ===============
Figure              first-place     kogge-stone
=================== =============== ===============
Synthesized cells   57,041          61,813
Cell area           453,024 um2     479,374 um2
Core                4,071.5 x       4,092.6 x
                    1,357.3 um      1,365.4 um
WNS after repair    -3.353 ns       -2.065 ns
TNS after repair    -1,609 ns       -157 ns
WNS placed          -3.387 ns       -2.115 ns
TNS placed          -1,739 ns       -170 ns
=================== =============== ===============

The report lines of the placed run::

    repair: wns -2.065 ns, tns -157.193 ns
    detail: wns -2.115 ns, tns -170.344 ns
    worst slack min 0.054

The ripple chain, the ``iss_data`` offer path and the seek-table address path
left the list of violators. What remains starts at ``iss_ready`` and was
handed back to the RTL. Placement repair took 2,382 s of the 44 minutes.
