# Miyazaki-MCS routing exceptions

# Let detailed routing start on the residual overflow
# Run first-route left 1,344 (0.14% of the demand), round the seek copies, after three changes that took it from
# 49,536. Twenty rounds of rip-up raised it to 1,950, so the detailed router is left to clear it locally.
set route_overflow_allowed 1

# Cap detailed routing at 8 rounds, with antenna repair left for a converged route
# In run pad-trial the violations fell from 114,622 after the first round to 11,222 after the eighth, by about a tenth
# in each of the last two, so more rounds do not clear such a placement. These values replace the setup's 64 rounds and three antenna rounds,
# and 14 threads its 8.
set route_detail_iterations 8
set antenna_rounds 0
set thread_count 14
set_thread_count $thread_count
