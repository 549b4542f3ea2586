# Fill, final database and DEF

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/names.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)

# Give the registers named after port bits names that the extraction reads back
rename_port_registers

# Fill the empty sites
filler_placement $fill_cells
check_placement -verbose
global_connect

# Save the database and the DEF that the layout is streamed from
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
