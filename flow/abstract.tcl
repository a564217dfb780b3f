# Partition abstract, one corner a session

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl

set source $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

# Time the views without set_driving_cell, whose cell would count into every arc.
# Behind the tree the port budgets count from the mean clock arrival, as at sign-off.
if {$source ne "2_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_DIR)/rc.tcl
if {$source in {4_route 5_final}} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$source ne "2_place"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}

# Write this corner's timing view and, at the slow corner, the LEF
set name $::env(DESIGN_NAME)
set views $::env(RESULTS_DIR)/views
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
