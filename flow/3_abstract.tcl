# Partition abstract, one corner a session

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Time the views without set_driving_cell, whose cell would count into every arc
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

# Write this corner's timing view and, at the slow corner, the LEF
set name $::env(DESIGN_NAME)
set views $::env(RESULTS_DIR)/views
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
