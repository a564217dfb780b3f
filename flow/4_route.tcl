# Routing stage

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl
source $::env(FLOW_DIR)/report.tcl

read_db $::env(RESULTS_DIR)/3_cts.odb
source $::env(FLOW_DIR)/constraints.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# Keep a share of each layer free for the detailed router
foreach {layers share} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $share
}

# Route globally and stop on overflow, keeping the database for a look at the congestion
set congestion $::env(REPORTS_DIR)/4_route_congestion.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  write_db $::env(RESULTS_DIR)/4_route_overflow.odb
  error "global route left overflow, see $congestion: $message"
}

# Judge timing on the global routes
estimate_parasitics -global_routing
report_timing_stage 4_route_global
report_hold_stage 4_route_global

# Repair setup and hold on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin 0
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $congestion

# Detailed routing waits until timing nearly meets at both corners
estimate_parasitics -global_routing
report_timing_stage 4_route_repaired
report_hold_stage 4_route_repaired
set setup [worst_slack max]
set hold [worst_slack min]
puts "layout: global route setup $setup ps, hold $hold ps"
if {$setup < $GLOBAL_ROUTE_SETUP_LIMIT || $hold < $GLOBAL_ROUTE_HOLD_LIMIT} {
  write_db $::env(RESULTS_DIR)/4_route_global.odb
  error "timing on the global routes misses (setup $setup ps, hold $hold ps): no detailed routing"
}

# Route in detail
set violations $::env(REPORTS_DIR)/4_route_drc.rpt
file delete $violations
detailed_route -output_drc $violations -verbose 1
puts "layout: [router_violations $violations] router violations"

# Save and report
write_db $::env(RESULTS_DIR)/4_route.odb
write_def $::env(RESULTS_DIR)/4_route.def
