Run run3: blocked channels, pin-face strips and shift-mode hold repair, routed
==============================================================================

The flow of commit b0cc0da (``make final OUT=build/run3`` with
``ROUTE_ALLOW_OVERFLOW=1``), from synthesis to the final database and GDS, on
the frozen outline. Against run pad-route it blocks the narrow channels over
their whole length, holds 30 um strips along the macros' met4 pin faces to
30% of the placement density, repairs hold in the shift mode after the tree
(margin 0.15 ns), and raises the func hold margin to 0.10 ns. Global routing
still overflowed, so the repair on the global route did not run, and detailed
routing was let start on the overflow to see where the router fails. The
flow ran on 9 cores with 14 threads. Sign-off on the final database is run
signoff-third (below).

.. image:: run3.png

The picture is the final database. The wires drawn across SP0, SP1, EM1,
EM2 and BT0 are the routes that pass through the macros.

Figures
-------

================================================ ============== ==============
Figure                                           pad-route      run3
================================================ ============== ==============
Setup after the tree stage's repair (ss)         -0.132 ns      -0.037 ns
Shift-mode hold after the tree                   not repaired   +0.119 ns
                                                                (1,103 cells)
Global-route overflow after the tree             5,207          1,623
Setup on the global-route estimate (ss)          -1.401 ns      -3.430 ns
Router violations after the last round           19,324         12,022
Router violations inside macro footprints        .              1,041
Detailed routing time                            55 min         72 min
Setup on the flow's extraction (ss)              -2.606 ns      -5.517 ns
================================================ ============== ==============

The router's violations by round were 118,257, 74,666, 71,541, 28,611,
19,166, 15,857, 14,421, 13,627 and 12,022. Of the last, 5,566 are met1
shorts (many against the rails), 3,435 lie on met2, and 71% sit in one
area, x 600 to 1,000 um and y 400 to 800 um, at the east end of BT0 below the
mouth of the EM0/EM1 pair channel. The cells there fill 33% of the area and
include queue entry registers (``entry_lba``) with their comparators, far
from the queue box.

Sign-off (signoff-third)
------------------------

``signoff run`` of both modes at ss, tt and ff, on a copy of
``signoff/mcs.toml`` whose files point at ``build/run3``. Its verdict was
SIGNOFF FAIL: 19 checks passed, and besides the open classes below the
``record`` check failed because the copy's name has no row in
``runs/signoff.csv``. The run was not recorded there.

================================================ ============== ==============
Check                                            signoff-second signoff-third
================================================ ============== ==============
Setup at ss (func)                               -3.014 ns      -6.635 ns
Hold at ss (func)                                -0.224 ns      -0.568 ns
``rst_n`` recovery at ss (func)                  +0.194 ns      -2.316 ns
Shift-mode removal at ss                         -1.006 ns      met
Clock-pin slew at tt                             1,003.6 ps     404.0 ps
Port-register spread (shift, ss)                 met            1.307 ns
                                                                (limit 1.2)
Slew pins over at ss                             1,917          1,980
Antenna nets                                     1,449          1,554
LVS shorts                                       164            150
LVS macro-edge faults (512x32 / 256x32)          2,304 / 255    37 / 150
Nets with partial parasitics at ss               77             93
================================================ ============== ==============

The worst setup path runs from ``lane_index[3]`` to
``u_select.candidate_index[22]``, across the seek copies (closure trials,
section on lanes and select). The ``rst_n`` recovery miss comes from two
delay cells (2.3 ns) that the shift-mode hold repair put on the port net,
inside the func mode's 10 ns bound. Commit 9507698 keeps that repair off the
reset ports' nets and lowers its margin to 0.10 ns, which on this tree
database took the hold cells from 1,103 to 68 and leaves only the four
synchronizer flops short in shift (-0.804 and -0.626 ns), where the func
bound and the shift removal meet on the same pins. The hold misses at ss are
scan paths into lane registers from ``u_select``, on routes detoured by the
unconverged router. Power and IR stop on the parasitics of open port nets
(``axi_rdata[20]``).

Not done
--------

Detailed routing did not converge, so antenna repair, the repair stage on
the routed database and the power and IR analysis did not run. The scan
shift passed on the final netlist (8 chains, 2,048 bits, no mismatch).
