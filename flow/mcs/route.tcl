# Miyazaki-MCS routing exceptions

# Stop at any global-route overflow unless a diagnostic run asks otherwise
# Detailed routing from an overflowing global route does not converge (runs first-route and pad-route), so make
# signoff stops there. ROUTE_ALLOW_OVERFLOW=1 in the environment lets a run go on, to show where the router fails.
set route_overflow_allowed [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW) eq "1"}]

# Give the global router 15 rounds of rip-up and reroute in place of the setup's 5
# On the unrepaired placement of trial base, 5 rounds left 1,131 overflow, 15 left 456 and 30 left 621 (closure trials).
set route_congestion_iterations 15

# Cap detailed routing at 8 rounds, with antenna repair left for a converged route
# In run pad-trial the violations fell from 114,622 after the first round to 11,222 after the eighth, by about a tenth
# in each of the last two, so more rounds do not clear such a placement. These values replace the setup's 64 rounds and three antenna rounds,
# and 14 threads its 8.
set route_detail_iterations 8
set antenna_rounds 0
set thread_count 14
set_thread_count $thread_count
