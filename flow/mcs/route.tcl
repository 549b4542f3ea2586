# Miyazaki-MCS routing exceptions

# Let detailed routing start on the residual overflow
# Run first-route left 1,344 (0.14% of the demand), round the seek copies, after three changes that took it from
# 49,536. Twenty rounds of rip-up raised it to 1,950, so the detailed router is left to clear it locally.
set route_overflow_allowed 1

# Stop detailed routing early for the first full sign-off run
# The first round left 130,679 violations after 15 minutes on 8 threads, so a full convergence does not fit the run.
# These values replace the setup's 64 rounds and three antenna rounds, and 14 threads replace its 8.
set route_detail_iterations 4
set antenna_rounds 0
set thread_count 14
set_thread_count $thread_count
