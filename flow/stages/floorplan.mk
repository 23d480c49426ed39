# Floorplan
# The stock rectangle from CORE_UTILIZATION is replaced by the L in FOOTPRINT_TCL, sized there from the netlist.
export CORE_UTILIZATION = 53
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_pll.tcl
