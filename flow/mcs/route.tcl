# Miyazaki-MCS routing exceptions

# Stop at any global-route overflow unless a diagnostic run asks otherwise
# Detailed routing from an overflowing global route does not converge (runs first-route and pad-route), so make
# signoff stops there. ROUTE_ALLOW_OVERFLOW=1 in the environment lets a run go on, to show where the router fails.
set route_overflow_allowed [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW) eq "1"}]

# Give the global router 15 rounds of rip-up and reroute in place of the setup's 5
# On the unrepaired placement of trial base, 5 rounds left 1,131 overflow, 15 left 456 and 30 left 621 (closure trials).
set route_congestion_iterations 15

# Scale the layer capacitances of the global-route estimate to what sign-off's extraction reads
# On run8's routed database, sign-off's ss extraction gave 1,645 pF on the 20,896 signal nets of 100 um or more,
# against 1,313 pF from their routed length on each layer times the kit's capacitance: a ratio of 1.253 (1.229 for
# 100 to 300 um, 1.256 for 300 to 1,000 um, 1.290 above; the flow's own extraction reads 1.217). The nets of its
# worst path read 26 to 56% more capacitance at sign-off than on the global-route estimate. Repair on that estimate
# stopped at -1.252 ns while sign-off read -3.243 ns on the same paths, with 906 pins over the slew limit that the
# estimate had not shown. scripts/cap_fit.py gives the ratio from a DEF, a SPEF and the kit's setRC.tcl.
set estimate_cap_scale 1.25

# Useful skew on the select's registers, after the setup repair on the global route
# On run13's global route the worst paths end in the select (-2.400 ns into u_select.candidate_index from
# lane_index[2]): the select's registers hang on free leaves at 4.24 to 4.47 ns while the gated lane registers that
# launch into them are clocked later, and several of those leaves have 1.2 to 3.2 ns of room on the paths that
# they launch (clknet_leaf_386_clk_regs: -2.377 ns in, +1.190 ns out). Each register that misses setup takes whole
# delay cells, enough for a margin over zero and at most half the gap between its input and output slacks. On run8's
# global route (a scratch session) one pass took the worst slack from -2.022 to -1.676 ns (runs/select-trials.rst).
set useful_skew_patterns {u_select.*}
set useful_skew_cell sky130_fd_sc_hd__clkdlybuf4s15_2
set useful_skew_margin 0.1
set useful_skew_most 4
# A second pass on run8's global route (scratch session) took the worst slack from -1.676 to -1.339 ns, since the
# register that stays worst, u_select.candidate_index[22], found room once the registers that it feeds were delayed
# (runs/select-trials.rst). Run run14 was built with one pass (commit b125ea6).
set useful_skew_passes 3

# Cap detailed routing at 11 rounds, with two antenna rounds once the route is clean
# In run pad-trial the violations fell from 114,622 after the first round to 11,222 after the eighth, by about a tenth
# in each of the last two. From the global route of 15 rip-up rounds (112 overflow) they fell to 639 after the
# eleventh round, and then to 501, 341 and 332 in rounds that each took 16 to 30 minutes on one thread, since all that
# was left lay in one box at the mouth of the EM0/EM1 pair channel (run run4). Those rounds are left to the box repair
# below. These values replace the setup's 64 rounds and three antenna rounds, and 12 threads its 8 (run6 had 14; 12
# leave three cores for placement trials beside the routing runs).
# Sixteen rounds since run run20: with the EM0/EM1 mouth thinned its rounds fell by 28% to 72% each and were still
# falling at the eleventh (2,637, 1,705, 687, 192), and a further call of eleven rounds on its routed wires took the
# 192 to 90 in about 15 minutes (run run21), so five more rounds cost little against the antenna and route repair
# that wait for a clean route.
set route_detail_iterations 16
set antenna_rounds 2
set antenna_diode_cell sky130_fd_sc_hd__diode_2
set thread_count 12
set_thread_count $thread_count

# Spread the cells in the boxes where run6's detailed routing ended with its violations, ahead of global routing
# 862 of run6's 908 violations lay in these boxes (40 um tiles with ten or more, merged, and widened by 20 um), 676 in
# the first, at the mouth of the EM0/EM1 pair channel: 512 of its 710 were on met1 and 509 shorts, among the queue's
# entry_lba comparators and the buffers of the incoming address that they share (inverters and repeaters with 3 to
# 10 loads across 150 to 330 um). The box holds 1,415 cells at 31% of its area with 10,285 pins. Three sites of
# padding on each side of every cell there, against one elsewhere, leave the router more tracks for pin access.
set route_spread_boxes {{660 500 860 820} {1300 500 1500 660} {1900 20 2020 180}}
set route_spread_pad 3

# Repair boxes where violations gather after detailed routing: off
# In run run5 the box repair raised 845 violations to 19,137 after seven rounds, and in its second form, which also
# takes the wires off every net spanning a box, to 18,407 after nine, from 83,417 in its first round. Re-legalizing
# 2,390 cells in an already filled region sets the router back further than its rounds recover, so the stage passes
# the routed database through unless box_repair is 1.
set box_repair 0
# Violations are counted in tiles of 40 um; a tile with ten or more joins a box, which grows by 20 um on each side.
# The standard cells in a box are legalized again with three sites of padding on each side, where detailed routing
# uses one, and their nets and the nets cited in the box are routed again for up to 11 rounds.
set box_tile 40.0
set box_min_count 10
set box_margin 20.0
set box_pad 3
set box_route_iterations 11
