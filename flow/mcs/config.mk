# Miyazaki-MCS make settings

DESIGN := mcs
FLOW_SETUP ?= flow/mcs/setup.tcl
FUNC_SDC := flow/mcs/mcs_func.sdc
SHIFT_SDC := flow/mcs/mcs_shift.sdc
FLOORPLAN_TCL := flow/mcs/floorplan.tcl

# Eight pinned threads for each OpenROAD run
FLOW_CPUS ?= 7-14
