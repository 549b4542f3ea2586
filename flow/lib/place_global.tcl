# Global placement

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)
open_stage $::env(STAGE_IN)

# Place
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set options {}
if {$place_routability} {
  lappend options -routability_driven
}
global_placement -density $place_density {*}$options

# Stitch the chains in placement order
source $::env(FLOW_DIR)/lib/scan_stitch.tcl

# Save
global_connect
write_db $out/${design}_global.odb
report_stage global
