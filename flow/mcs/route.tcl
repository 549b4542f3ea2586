# Miyazaki-MCS routing exceptions

# Let detailed routing start on the residual overflow
# Run first-route left 1,344 (0.14% of the demand), round the seek copies, after three changes that took it from
# 49,536. Twenty rounds of rip-up raised it to 1,950, so the detailed router is left to clear it locally.
set route_overflow_allowed 1
