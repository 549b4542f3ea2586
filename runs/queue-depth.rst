Run queue-depth: first synthesis and the choice of QUEUE_DEPTH
==============================================================

The specification plans about 36,000 cells and lets ``QUEUE_DEPTH`` take any
multiple of 4 from 24 to 48. The RTL of commit a35d5cc (with the timing
changes up to about 21:12) was synthesized with the flow's synthesis stage
(``flow/lib/synth.tcl``: flat, Kogge-Stone carries, ABC mapped for delay at
ss_100C_1v60) at three depths. Only the constant in ``mcs_pkg`` differed.

=============== ========= =============== ========= ============
QUEUE_DEPTH     Cells     Cell area (um2) Flops     Clock gates
=============== ========= =============== ========= ============
32              61,813    479,374         10,950    74
28              54,712    428,582         9,830     66
24              49,049    382,954         8,743     58
=============== ========= =============== ========= ============

Every entry costs about 1,600 cells and 11,500 um2, against the plan's
estimate of 600 cells plus the matrix. The entry holds the two locations of a
destage move, the age rank and the chain compare, and the completion queue
grows with the depth too. Depth 24, the smallest allowed, comes nearest the
planned count, so ``QUEUE_DEPTH`` is 24 from commit fcf41b1 on. It still
lies 36% above the estimate, within the specification's ceiling of 72,000
cells. No function was cut or added to move the count.

The stat reports came from ``yosys ... stat -liberty`` on the slow Liberty;
the cell counts include the ABC buffers. The placed run placed-met used the
RTL of about 22:05 at depth 24, which synthesized to 49,677 cells.
