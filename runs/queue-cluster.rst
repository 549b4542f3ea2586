Run queue-cluster: queue registers above the lane channel
=========================================================

After the kogge-stone run, the dependency matrix registers sat under EM1 (x
from 913 to 1,484 um), about 0.8 mm from ``iss_ready`` on the south edge,
while the lanes and the select logic sat above the lane channel. The
floorplan now places every ``u_queue.*`` register in an inclusive region over
the width of the two seek copies, from the top of the ECO room to the halo of
the extent map row ((1,505.6, 585.9) to (2,615.6, 837.0) um, 1,152
registers). The logic of the queue has generic names in the flat netlist and
follows its registers.

=================== =============== ===============
Figure              kogge-stone     queue-cluster
=================== =============== ===============
WNS after repair    -2.065 ns       -1.787 ns
TNS after repair    -157.2 ns       -145.4 ns
WNS placed          -2.115 ns       -1.927 ns
TNS placed          -170.3 ns       -167.8 ns
Hold (ideal clocks) 0.054 ns        0.053 ns
Global overflow     0.0997          0.0989
=================== =============== ===============

The RTL was resynthesized for this run (62,200 cells), so about half of the
gain may come from the RTL. The placed design passes the floorplan check,
with the ECO room at 37.8%, 26.1%, 40.0% and 14.2% density (SP0 north,
SP0 south, SP1 north, SP1 south).

Every violator now starts at ``iss_ready``::

    Startpoint: iss_ready (input port clocked by clk)
    Endpoint: entry_rank[69] (rising edge-triggered flip-flop clocked by clk)
    -1.93 slack (VIOLATED)

The three groups (``entry_rank``, ``u_queue.u_dependency.rows_q`` and
``entry_valid``) went back to the RTL as requests. The placed target (-0.67
ns) is not met. Hold was checked with ideal clocks only, and the fast corner
was not reported at this stage.
