# Miyazaki-MCS routing exceptions

# Let detailed routing start on the residual overflow
# Run first-route left 1,344 (0.14% of the demand), round the seek copies, after three changes that took it from
# 49,536. Twenty rounds of rip-up raised it to 1,950, so the detailed router is left to clear it locally.
set route_overflow_allowed 1

# Cap detailed routing at 30 rounds and two antenna rounds
# These replace the setup's 64 and three, so that a run that does not converge ends within the session; 8 threads
# leave room for a trial beside it.
set route_detail_iterations 30
set antenna_rounds 2
set thread_count 8
set_thread_count $thread_count
