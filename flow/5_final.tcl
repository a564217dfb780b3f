# Final stage

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl
source $::env(FLOW_DIR)/report.tcl

read_db $::env(RESULTS_DIR)/4_eco.odb

# Fill every gap in the rows and join the fillers' supply pins
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Save the database and the DEF before extraction
write_db $::env(RESULTS_DIR)/5_final.odb
write_def $::env(RESULTS_DIR)/5_final.def
write_verilog $::env(RESULTS_DIR)/5_final.v

# Extract, and read the parasitics into each corner
source $::env(FLOW_DIR)/constraints.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_final.spef
foreach scene [corner_names] {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_final.spef
}

# Report timing, limits and the clock tree
report_timing_stage 5_final
report_hold_stage 5_final
report_clock_stage $::env(REPORTS_DIR)/5_final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_final_limits.rpt
puts "layout: final setup [worst_slack max] ps, hold [worst_slack min] ps"
