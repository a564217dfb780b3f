# Placement stage

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl
source $::env(FLOW_DIR)/report.tcl

read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# Place once to order the scan chains by location
global_placement -density $PLACE_DENSITY
source $::env(FLOW_DIR)/scan_stitch.tcl

# Place for timing at the functional clock
global_placement -timing_driven -density $PLACE_DENSITY

# Add the spare clusters once the logic is placed, so that the floorplan's utilization leaves them out
source $::env(FLOW_DIR)/spare_cells.tcl

# Put a buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Join the supply pins of cells that repair added, and check that the grid reaches them
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Save and report
# Unconstrained ends and unconnected supplies stop the flow.
estimate_parasitics -placement
report_timing_stage 2_place
check_constraints_and_supplies $::env(REPORTS_DIR)/2_place_checks.rpt
write_db $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def
