# Placement repair

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)
open_stage $::env(STAGE_IN)

# Give every constant input its own tie cell beside it
# Synthesis ties all constant pins of a kind to one cell, whose net then spans the die (the wmask0 pins of both
# band-table banks had 2.2 and 2.7 ns of slew), and repair_design leaves constant nets alone.
foreach port [lrange $tie_cell 1 end] {
  repair_tie_fanout -separation $tie_separation */[lindex $tie_cell 0]/$port
}

# Buffer the ports, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Save
global_connect
write_db $out/${design}_repair.odb
report_stage repair
