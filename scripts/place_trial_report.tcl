# Figures of a placement trial on its unrepaired global placement
# Run: env STAGE_IN=ODB FLOW_DIR=flow FLOW_SETUP=... FLOW_SDC=... openroad -exit scripts/place_trial_report.tcl
# It prints the half-perimeter wire length and, on placement parasitics at ss, the worst slack into the select's
# registers and into every register, so that trials compare with each other; without buffering the figures are far
# below what repair reaches.

source $::env(FLOW_DIR)/lib/util.tcl
open_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hpwl 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box xMax] >= [$box xMin]} {
    set hpwl [expr {$hpwl + ([$box xMax] - [$box xMin]) + ([$box yMax] - [$box yMin])}]
  }
}
puts [format "trial: HPWL %.3f m" [expr {$hpwl / double($dbu) * 1e-6}]]
estimate_parasitics -placement
set select [get_pins -quiet u_select.*/D]
if {![llength $select]} {
  error "trial: no select register found"
}
sta::redirect_string_begin
report_checks -to $select -path_delay max -corner slow -digits 3
set text [sta::redirect_string_end]
if {![regexp {Startpoint: (\S+)} $text match start] || ![regexp {(-?[0-9.]+)\s+slack} $text match slack]} {
  error "trial: no path into the select registers"
}
puts [format "trial: worst slack into the select registers %.3f ns, from %s" $slack $start]
puts [format "trial: worst slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
