Run run20: the EM0/EM1 pair-channel mouth thinned at placement
==============================================================

Run run20 is the flow of branch ``mouth-thin`` at commit 40d255c: run19's
flow (the reset nets kept from the tree stage's repair) with one box of
global placement held to 20% of the placement density, at the mouth of the
EM0/EM1 pair channel (x 660 to 860 um, y 579 to 786 um; ``flow/mcs/place.tcl``,
read by ``flow/lib/place_global.tcl``). Its build folder took run16's up to
the scan database; global placement and everything after it ran again. It
was made by ``ROUTE_ALLOW_OVERFLOW=1 make final`` on ``FLOW_CPUS`` 8 to 13
(12 threads in detailed routing), ``make signoff-base SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` on 8 to 11 and ``make signoff-eco SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=3`` on 12 to 14.

Why the box
-----------

In run16, 767 of the router's 1,052 violations lay in x 660 to 860 um, y
500 to 860 um (482 met1 shorts, 127 met1 spacing, 152 on met2), and 687 of
run8's 1,022; in run19, on the same placement as run16, 1,126 of 1,352. The
cells there stood at 31% of the box's area with 10,285 pins, against 16%
over the core: the queue's ``entry_lba`` comparators and the repair's large
drivers of the incoming address (nor4_4, a2111oi_4, o22ai_4, clkbuf_16 and
buf_12 repeaters), where the vertical wires out of the pair channel turn into
the centre band's horizontal ones (``runs/run20-mouth.png`` draws the same
region: met2 blue, met3 red, met4 green). Three sites of padding there did
not help (run8), since the cells stayed in the box. The crossing boxes at the
central channel hold the same kind of turn at 20% of the density
(floorplan), so this box takes that share. It stops short of the pin strips
of BT0 and EM0 above and below it, so that no two blockages overlap.

Figures
-------

=============================================== ============== ==============
Figure                                          run16          run20
=============================================== ============== ==============
Placement: HPWL after legalization              6.69 m         6.82 m
Placement: setup on placement parasitics        -3.338 ns      -3.483 ns
Tree stage: setup after repair                  +0.058 ns      -0.261 ns
Global route: overflow                          184 in 36      116 in 12
                                                gcells         gcells
Global route: wire length                       10.07 m        10.12 m
Global route: cells in the three spread boxes   2,796          2,015
Global route: setup before repair               -4.858 ns      -4.628 ns
Global route: setup after repair and skew       -1.785 ns      -2.483 ns
Global route: hold after repair                 +0.055 ns      +0.032 ns
Router violations after eleven rounds           1,052          192
... of them at the EM0/EM1 mouth                767            57
Route repair's extraction: setup, hold          -1.693 ns,     -2.271 ns,
                                                +0.015 ns      -0.087 ns
Global-route stage, detailed routing            43 min, 66 min 46 min, 72 min
=============================================== ============== ==============

Violations by round: 111,222, 66,931, 61,258, 18,051, 8,852, 6,011, 4,295,
3,556, 2,637, 1,705, 687 and 192; every round is below run16's and
run19's.

Sign-off of the base
--------------------

SIGNOFF OPEN with 22 checks passed and the same seven open as run16:

=============================================== ============== ==============
Figure (sign-off)                               run16          run20
=============================================== ============== ==============
Router violations (sign-off's count)            996            180
DRC results                                     188            34
LVS shorts                                      95             33
Antenna nets                                    1,494          1,421
Setup at ss, ``func``                           -2.053 ns      -2.613 ns
Endpoints missing setup, and their sum          87, 29.0 ns    79, 26.98 ns
Hold in ``func``, worst corner                  +0.049 ns (ff) +0.023 ns (ff)
``rst_n`` recovery in ``func``                  -0.074 ns      met
Removal of ``rst_n`` in ``shift``               met            -0.304 ns (ss)
Pins over slew / capacitance at ss              130 / 1        163 / 1
Clock-pin slew at tt                            742 ps, 1,580  1,098 ps,
                                                pins           1,802 pins
Port-register spread, func / shift (ss)         met / 1.922 ns 0.622 / 2.688
                                                               ns
Power on the workload                           118.96 mW      117.23 mW
Static IR drop (VDD)                            0.536%         0.526%
Cell area                                       792,322 um2    796,697 um2
Routed wire length                              8.65 m         8.72 m
=============================================== ============== ==============

What the box gained: the router's count fell by a factor of five, and with
it DRC and LVS shorts; the 180 left are spread (56 in the 100 um tile at x
700, y 500; 20 at x 1,500, y 1,200, where met2 and met4 shorts stand at the
east end of EM1's north face). Antennas still wait for a clean route.

What it cost, with the causes read from the reports:

- Setup: the worst path is now ``candidate_kind[39]`` to
  ``u_select.candidate_index[22]``, in the running minimum's loop as before.
  The new placement came out 0.15 ns worse on placement parasitics and the
  tree stage's repair left -0.261 ns, where run16's met; the global route's
  repair ended 0.7 ns worse. The three spread boxes of the global-route
  stage hold 781 fewer cells than run16's; where the cells that left the
  mouth went, and what that did to the path, was not traced.
- Removal of ``rst_n`` in ``shift``: the port's minimum input delay counts
  from the mean clock arrival (4.385 ns at ``candidate_target[750]``), and
  the reset reaches ``u_issue.read_pointer_q[4]`` through its input buffer,
  the test-mode select (mux2_8) and one hold buffer in 0.88 ns, while that
  register's clock comes at 4.836 ns through a 26-load branch of the register
  tree with 0.71 ns of slew (``clkbuf_5_27_0_clk_regs``, 474 fF) and its
  removal time at ss is 0.683 ns. Six registers of the issue unit miss, by
  0.304 ns at worst. The shift-mode hold repair ran at the tree stage on
  placement parasitics; no repair runs in the shift mode after routing.
- The ``axi_clk`` root: the tree's repeater ``wire12742`` at (1,654, 1,346)
  um drives ``clkbuf_0_axi_clk`` 313 um away at (1,341, 1,335) um, but its
  routed net carries 683 fF at ss (1.836 ns of slew at the root buffer's
  input): a detour in the north band, where the global route's overflow
  lies. Clock nets are still routed with the signal nets, without a
  non-default rule or priority.
- Clock-pin slew: 1,098 ps at ``entry_lba[336]/CLK``, the queue entries'
  gated trees as before; 1,802 pins over 150 ps.
- Port spread: in ``func``, ``iss_data_reg[26]`` is clocked 0.622 ns before
  the mean (15 port registers over 0.5 ns); in ``shift``, useful skew put
  ``u_select.final_index_q[4]`` at 7.304 ns against the mean of 4.616 ns.

The pictures of the final database are ``runs/run20.png`` (the whole block)
and ``runs/run20-mouth.png`` (x 560 to 960 um, y 450 to 900 um).

The shift-mode spread, read on run16's database
-----------------------------------------------

Before these runs, sign-off's ss clock arrivals of run16 in ``shift`` (its
``sta.tsv``) and the clock paths in a scratch ``openroad`` session on its
final database and ss SPEF were read. Of 8,691 ``clk`` registers, 36 lie
more than 1.2 ns after the 4.588 ns mean, none more than 0.72 ns before it:

- ``u_select.final_index_q[2]``, ``[3]`` and ``[4]`` (6.35 to 6.51 ns), on
  the useful skew's delay cells;
- the four lanes' ``prefetch_ok_q`` and ``u_lane2.l1_valid_q`` (6.31 ns):
  they sit together at x 1,426 to 1,444 um on one leaf,
  ``clkbuf_leaf_44_lane_clk``, which the tree builder hung on
  ``clkbuf_2_1__f_lane_clk`` at x 2,617 um through three repeaters
  (``max_length12402``, ``wire12401``, ``wire12400``; 0.52, 0.54 and 0.70
  ns, the last driving 0.38 pF), after the lane gate at x 2,351 um and two
  tree levels east of it at x 2,690 um;
- 27 ``entry_lba`` registers of queue entries (5.88 to 5.93 ns), behind
  gated trees whose first level drives four far-apart children: for entry
  11, ``clkbuf_1_0_1_u_queue.g_entry[11].u_arrive_gate.gated_clk`` drives
  0.69 pF with 1.04 ns of slew at ss.

At tt the first-level nets of nine queue entries' gated trees have 0.66 to
0.83 ns of slew at their loads, and 164 leaf nets with 1,811 register clock
pins have over 150 ps. Both the spread and the clock-pin slew come from the
queue entries' and the lanes' registers being spread along the strip, so
that their gated trees span it; no fix was built in this session.

The ECO on run20's base
-----------------------

``make signoff-eco SIGNOFF_FLAGS=--record`` on run20's base (``FLOW_CPUS``
12 to 14; the ECO stage took 28 minutes): SIGNOFF OPEN for ``mcs_eco`` with
23 checks passed, the frozen check and the goals among them (118 instances
added, none moved, the clock tree changed only by the ECO's flop), and the
held-wire check passed (539 base nets routed again by the ECO, 118 added,
every other net's wires the base's). The scan-shift check passed through the
lengthened chain. The ECO's route left 202 router violations on the 510 nets
that it routed, and the block came out worse than its base:

=============================================== ============== ==============
Figure (sign-off)                               run17 (ECO on  ECO on run20
                                                run16)
=============================================== ============== ==============
Setup at ss, ``func``                           -2.153 ns      -3.568 ns (144
                                                               endpoints,
                                                               99.14 ns)
Router violations, DRC, LVS shorts              1,124, 198,    369, 45, 92
                                                135
Antenna nets                                    1,471          1,411
Pins over slew / capacitance at ss              148 / 1        272 / 7
Worst capacitance pin                           26.57 fF dout  ``eco_lane_select_0/X``
                                                (R8 holds)     503.1 fF (297.6)
Seek copies' ``dout`` over 27.56 fF (R8)        none           3 (worst 33.61 fF,
                                                               ``u_copy1`` ``dout0[10]``)
Removal of ``rst_n`` in ``shift``               met            -0.299 ns
Power, IR drop                                  119.21 mW,     117.59 mW,
                                                0.538%         0.529%
=============================================== ============== ==============

Setup's worst path is the base's (``lane_index[2]`` to
``u_select.candidate_index[22]``), 0.95 ns worse; the worst slew pins
(``_55601_/A2`` and ``_55087_/A``, 5.29 ns at ss) and the ECO's own lane
select driving 503 fF point at nets that the ECO's route laid long, as on
run15's base (``runs/run17.rst``); they were not traced in this session. R8,
which held on run16's base, does not hold on run20's: ``make eco-dout-load``
reads three seek-copy ``dout`` pins over the limit.
