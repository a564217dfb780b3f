# Hand-off constraints, pin order and port timing

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl

set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
read_db $::env(RESULTS_DIR)/5_final.odb
read_spef $::env(RESULTS_DIR)/5_final.spef

# Resolve the budgets against the built tree, so that the written SDC names its reference registers
# and needs no separate script
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/${name}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out/${name}_$mode.sdc
puts "handoff: $name $mode constraints in $out/${name}_$mode.sdc"

source $::env(FLOW_DIR)/handoff_ports.tcl
