# Miyazaki-MCS make settings

DESIGN := mcs
FLOW_SETUP ?= flow/mcs/setup.tcl
FUNC_SDC := flow/mcs/mcs_func.sdc
FLOW_SDC := flow/mcs/mcs_flow.sdc
SHIFT_SDC := flow/mcs/mcs_shift.sdc
FLOORPLAN_TCL := flow/mcs/floorplan.tcl

# Pin each OpenROAD run to eight CPUs, or to all of a smaller machine
FLOW_CPUS ?= 0-$(shell n=$$(nproc); echo $$(( n < 8 ? n - 1 : 7 )))
ROUTE_SETUP := flow/mcs/route.tcl
HOLD_SETUP := flow/mcs/hold.tcl
PLACE_SETUP := flow/mcs/place.tcl
