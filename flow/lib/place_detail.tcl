# Detailed placement

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)
open_stage $::env(STAGE_IN)

# Let the legalizer use the ECO room
# The legalizer takes partial blockages as hard ones and would push the room's taps off their rows.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

# Legalize
pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Save
global_connect
write_db $out/$design.odb
report_stage detail
