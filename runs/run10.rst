Run run10: the logic placed compactly (not adopted)
===================================================

Run run10 is the flow of commit 5718b02 from synthesis, in a separate
checkout and build folder: global placement with one site of padding on
each side and a target density of 0.45 in place of two sites and 0.35
(placement trials P0 to P5), and no spread boxes before global routing. It
ran with ``FLOW_CPUS`` 8 to 14 up to global routing and 0 to 11 for
detailed routing, which was stopped after its sixth round. Nothing of it
was signed off.

Placement and tree
------------------

=============================================== ============== ==============
Figure                                          run5 / run8    run10
=============================================== ============== ==============
Share of free area used by global placement     90%            about 57%
HPWL of the global placement (no clock nets)    6.188 m        5.196 m
Mean x span of a clock gate's registers         1,906 um       1,174 um
Setup after legalization (placement RC, ss)     -3.338 ns      -1.216 ns
Setup after the tree stage's repair             +0.058 ns      -0.248 ns
Skew over all ``clk`` sinks at ss (tree stage)  1.782 ns       1.451 ns
Clock pins over 150 ps at tt (placement RC)     1,234 (248 ps) 1,243 (272 ps)
Global-route overflow                           129 in 32      345 in 234
                                                gcells         gcells
Global-route wire length                        10.07 m        8.96 m
Setup before / after repair on the global route -3.710 /       -2.243 /
                                                -1.252 ns      -0.878 ns
Hold after repair on the global route (ff)      +0.100 ns      +0.072 ns
=============================================== ============== ==============

(The first column is run5's placement, which run6 to run9 share, and run8's
global route.) The worst path after legalization ran from BT1's ``dout1``
to ``u_band_table.read1_q``, whose bank-1 half was placed by the bank-0
half, 2,500 um from its macro; the tree stage's repair mended it. The only
endpoints still negative after the tree stage were the ``rst_n`` bound
(-0.280 ns, whose input delay alone arrives at 10.012 ns against 10.0,
since the register that the port budget refers to, ``iss_data[11]``, is
clocked at 4.712 ns) and SP0's ``addr0`` (-0.093 ns). The clock-pin slew
did not improve: the tree's nets still load their clkbuf_16 drivers with
0.17 to 0.26 pF.

Detailed routing
----------------

================ ========= =========
Round            run8      run10
================ ========= =========
1                113,493   128,785
2                69,566    93,531
3                64,042    89,891
4                20,652    44,633
5                12,421    32,501
6                8,805     26,697
================ ========= =========

The router's own report after its sixth round held 14,844 violations,
8,899 of them in x 1,600 to 2,000 um, y 600 to 800 um (62% on met1, 67%
shorts), among ``entry_lba`` registers, the buffers of the incoming
address and the queue entries' gated clocks: the overlap comparators, which
the compact placement gathers in the centre band above the lane channel.
Run8's router failed on the same nets at the EM0/EM1 mouth. Both boxes hold
about 30% cell area (run10's 2,546 cells with 18,221 pins in 400 x 200 um,
32%; run8's 1,844 cells with 13,396 pins in 200 x 320 um, 29%), so the
router fails wherever the comparator array reaches that density, and
compacting the logic moved it and gave it more company. The run was stopped
after the sixth round.

A global route of run10's tree with met1 and met2 derated to 0.35 and 0.25
(trial G1, ``scripts/grt_trial.tcl``) overflowed by 3,045 in 2,199 gcells
(run6's tree at the same derates: 4,924 in 4,166), but put only 80 of them
in the box where the detailed router failed: the global router's model does
not see that box's shortage at either setting.

Result
------

Not adopted: the detailed router's figures stayed two to three times
run8's in every round. The placement settings and the spread boxes return
to run8's in the commit after this record, so that the flow rebuilds the
latest build again. What run10 showed for the next attempt: the comparator
array of the overlap check needs room of its own (its cells are held under
about 30% wherever they land), while the rest of the logic gains from the
compact placement in setup (-0.878 ns against -1.252 ns on the global
route) and wire length (8.96 m against 10.07 m).
