# Constraint view read-back on the hand-off netlist

source $::env(FLOW_SETUP)
set corner tt_025C_1v80
set out $::env(VIEWS_OUT)
set sdc $::env(VIEWS_SDC)

# Read the netlist with typical cells and parasitics
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
foreach macro_lib $macro_libs {
  read_liberty $macro_lib
}
read_verilog $out/$design.v
link_design $design
read_spef $out/${design}_$corner.spef
puts "check_sdc_view: $sdc on $out/$design.v at $corner"

# Read the constraints and time both checks
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "check_sdc_view: %s setup %.3f ns, hold %.3f ns" $sdc $setup $hold]
