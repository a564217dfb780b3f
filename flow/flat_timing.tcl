# Flat timing across the partitions

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/report.tcl

# Link the top's routed netlist with each partition's, so that every register is timed in place
read_verilog $::env(RESULTS_DIR)/5_final.v
foreach netlist $::env(PARTITION_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN_NAME)

# Annotate the top's parasitics and each partition copy's own
foreach scene [corner_names] {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_final.spef
  foreach {instance spef} $::env(PARTITION_SPEFS) {
    read_spef -corner $scene -path $instance $spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report setup and hold at each corner, and the worst paths
set path $::env(REPORTS_DIR)/flat_timing.rpt
set stream [open $path w]
close $stream
report_worst_slack -max -digits 1 >> $path
report_tns -max -digits 1 >> $path
report_worst_slack -min -digits 1 >> $path
report_tns -min -digits 1 >> $path
foreach scene [corner_names] {
  set stream [open $path a]
  puts $stream "\nworst checks at $scene"
  close $stream
  report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $path
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 >> $path
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $path
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/flat_timing_hold_paths.rpt
puts [exec cat $path]
puts "layout: flat setup [worst_slack max] ps, hold [worst_slack min] ps"
