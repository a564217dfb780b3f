# Floorplan stage

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# Size the die, place macros and pins
source $::env(FLOW_DIR)/floorplan_$::env(DESIGN_NAME).tcl
check_all_pins_placed

# Replace the flops by scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# Add taps and end caps
# The halo cuts the rows around each macro.
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Build the power grid
source $::env(FLOW_DIR)/pdn_$PDN_KIND.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Save and report
source $::env(FLOW_DIR)/report.tcl
report_floorplan $::env(REPORTS_DIR)/1_floorplan.rpt
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
