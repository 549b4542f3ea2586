# Shared flow procedures

source $::env(FLOW_SETUP)
set_thread_count $thread_count

# Read the kit and macro views at the flow's corners
proc read_views {{with_lef 1}} {
  global tech_lef cell_lef macro_lefs macro_libs flow_corners
  if {$with_lef} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
  }
  define_corners {*}[dict keys $flow_corners]
  dict for {corner lib} $flow_corners {
    read_liberty -corner $corner $lib
    foreach macro_lib $macro_libs {
      read_liberty -corner $corner $macro_lib
    }
  }
}

# Open the previous stage's database with its views, constraints, layers and cell choices
proc open_stage {odb} {
  global platform_dir dont_use min_routing_layer max_routing_layer min_clock_layer
  read_views 0
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_dont_use $dont_use
}

# Pad cells for the legalizer: the detail padding on every cell, and at least one site beside conb_1, which breaks npc.2 beside some cells
proc pad_cells {} {
  global place_pad_detail
  set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
  set conb [expr {max(1, $place_pad_detail)}]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb -right $conb
}

# Report timing and size at the slow corner
proc report_stage {name} {
  set report $::env(STAGE_OUT)/$name.rpt
  estimate_parasitics -placement
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -digits 3 >> $report
  set wns [sta::worst_slack_cmd max]
  puts "$name: wns [format %.3f [expr {$wns * 1e9}]] ns, tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -min -digits 3
  report_design_area
}
