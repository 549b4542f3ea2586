# Miyazaki-MCS flow constraints: the functional mode with scan_en left free
# Sign-off holds scan_en at 0 in func. The flow leaves it free, so that repair buffers its net to
# every scan flop and hold repair sees the shift paths from each flop's output to the next one's
# scan input. test_mode stays at 0, as in func.
source $::env(FLOW_DIR)/mcs/mcs_func.sdc
unset_case_analysis [get_ports scan_en]

# Give scan_en two cycles
# It changes only in test, where the shift mode times it against the 40 ns test clock (23.2 ns after its input
# delay and setup). One cycle of clk would have repair rebuild its tree for a budget that function never needs.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# Bound scan_en into the AXI registers by the same two cycles
# The crossing's 10 ns bound from clk to axi_clk would otherwise hold it, though it never crosses in function.
set_max_delay 26.0 -from [get_ports scan_en] -to [get_clocks axi_clk]
