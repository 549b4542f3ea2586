# Extraction and timing figures of a routed database

# The kit's extraction rules for each flow corner: its maximum rules at the slow corner, its minimum at the fast
# On run22's route these read the hold slack of the worst endpoint (entry_home[186]/SCD) within 1 ps of sign-off at
# ss and ff (-0.021 and -0.019 ns), where the platform's single rule file had read -0.000 and -0.038 ns.
set extract_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Extract a saved routed database at each flow corner, and read the wires into this session
# OpenRCX rewrites the wires that it reads, and in run run6 a database saved after it had other wires on 67,303 nets
# (compare_wires.py), which brought back 2,191 met3 minimum-area results at sign-off (m3.6), so the database is
# extracted in a session of its own.
proc extract_routed {name odb} {
  global out extract_rules
  dict for {corner rules} $extract_rules {
    set script $out/$name.$corner.extract.tcl
    set handle [open $script w]
    puts $handle [join [list "read_db $odb" "define_process_corner -ext_model_index 0 X" \
      "extract_parasitics -ext_model_file $rules" "write_spef $out/$name.$corner.spef"] \n]
    close $handle
    exec openroad -exit -no_init -no_splash -log $out/$name.$corner.extract.log $script >/dev/null 2>@1
    read_spef -corner $corner $out/$name.$corner.spef
  }
}

# Write setup, hold and electrical figures to a report and the log
proc report_routed {name} {
  global out
  set report $out/$name.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "%s: setup %.3f ns, tns %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $name \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] $slew $cap]
}
