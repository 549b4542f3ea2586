# Miyazaki-MCS hold repair settings

# Hold repair on the routed database: stage route_hold, and the last step of the ECO
# The repair on extracted parasitics waits for a clean route, so hold is repaired here by delay cells alone, whose
# nets are routed with every other net's wires held. The extraction reads the kit's rules at each corner
# (routed.tcl), within a picosecond of sign-off on run22's worst endpoint; the margin of 20 ps stands for the
# typical corner, which the flow does not time, and the rerouted neighbours of the new cells, which the next pass
# measures. On run22's route two endpoints stood under it (entry_home[186]/SCD at -0.021 ns at the slow corner,
# entry_home[139]/D at +0.016 ns at the fast one); a margin of 30 ps on the platform's single rule file had picked
# 16, whose held route left 38 router violations on its 83 nets. dlygate4sd1_1 adds 0.10 to 0.12 ns at ff and 0.32
# to 0.36 ns at ss on a short net, so an endpoint gets one only with at least 1.0 ns of setup slack.
set hold_repair_margin 0.02
set hold_repair_cell sky130_fd_sc_hd__dlygate4sd1_1
set hold_repair_setup_floor 1.0
set hold_repair_passes 2
# The held route of run22's two delay cells left 7 router violations on its 13 nets, five of them where the rerouted
# offer_index[0] net meets held neighbours by its driver, so the held nets that the violations cite are freed and
# routed again, up to twice, keeping the route with the fewest violations.
set hold_repair_widen 2
