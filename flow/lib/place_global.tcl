# Global placement

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/anchors.tcl
set out $::env(STAGE_OUT)
open_stage $::env(STAGE_IN)

# Hold the placement exceptions' boxes at their share of the density
source $::env(PLACE_SETUP)
foreach {box density} $place_thin_boxes {
  create_blockage -region $box -max_density $density
  puts "place: box [join $box {, }] um held to $density% of the placement density"
}

# Place
pad_cells
set anchored [place_anchors $anchor_boxes]
set options {}
if {$place_routability} {
  lappend options -routability_driven
}
global_placement -density $place_density -pad_left $place_pad_global -pad_right $place_pad_global {*}$options
release_anchors $anchored

# Stitch the chains in placement order
source $::env(FLOW_DIR)/lib/scan_stitch.tcl

# Save
global_connect
write_db $out/${design}_global.odb
report_stage global
