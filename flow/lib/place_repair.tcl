# Placement repair

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)
open_stage $::env(STAGE_IN)

# Buffer the ports, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Save
global_connect
write_db $out/${design}_repair.odb
report_stage repair
