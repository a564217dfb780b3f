# Update partition, functional mode

# Speed grade, named by SPEED_GRADE
source constraints/grade_$::env(SPEED_GRADE).tcl

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% each way, since their only timing view is typical
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and configuration from the hub
set inputs [get_ports {rst_n cfg_valid cfg_write cfg_addr* cfg_data*}]
set_input_delay {*}$outside -max $update_budget_config $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $update_budget_read_data [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata*]

# Evicted rows from the hub
set inputs [get_ports {ev_valid ev_marker ev_bank* ev_set* ev_way* ev_key* ev_beat* ev_data*}]
set_input_delay {*}$outside -max $update_budget_eviction $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $update_budget_credit [get_ports ev_credit]
set_output_delay {*}$outside -min 0 [get_ports ev_credit]

# Releases to the hub
set outputs [get_ports {rel_valid rel_bank* rel_set* rel_way*}]
set_output_delay {*}$outside -max $update_budget_release $outputs
set_output_delay {*}$outside -min 0 $outputs

# AXI AR, AW and W, through the top's register slices
set outputs [get_ports {axi_arvalid axi_araddr* axi_awvalid axi_awaddr* axi_wdata* axi_wlast}]
set_output_delay {*}$outside -max $update_budget_axi_request $outputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max $update_budget_axi_write_valid [get_ports axi_wvalid]
set_output_delay {*}$outside -min 0 [get_ports axi_wvalid]
set inputs [get_ports {axi_arready axi_awready axi_wready}]
set_input_delay {*}$outside -max $update_budget_axi_ready_in $inputs
set_input_delay {*}$outside -min 0 $inputs

# AXI R and B, straight to the top's pins
set inputs [get_ports {axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_bvalid axi_bresp*}]
set_input_delay {*}$outside -max $update_budget_axi_response $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {axi_rready axi_bready}]
set_output_delay {*}$outside -max $update_budget_axi_ready_out $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chain ends
set_input_delay {*}$outside -max $update_budget_scan_in [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $update_budget_scan_out [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
