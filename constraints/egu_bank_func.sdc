# Bank partition, functional mode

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
set_input_delay {*}$outside -max $bank_budget_config $inputs
set_input_delay {*}$outside -min 0 $inputs

# Intake from the hub
set inputs [get_ports {in_valid in_marker in_key* in_beat* in_data*}]
set_input_delay {*}$outside -max $bank_budget_intake $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $bank_budget_credit [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# Eviction to the hub
set_input_delay {*}$outside -max $bank_budget_grant [get_ports ev_grant]
set_input_delay {*}$outside -min 0 [get_ports ev_grant]
set outputs [get_ports {ev_req ev_valid ev_marker ev_key* ev_set* ev_way* ev_data*}]
set_output_delay {*}$outside -max $bank_budget_eviction $outputs
set_output_delay {*}$outside -min 0 $outputs

# Releases from the update partition
set inputs [get_ports {rel_valid rel_set* rel_way*}]
set_input_delay {*}$outside -max $bank_budget_release $inputs
set_input_delay {*}$outside -min 0 $inputs

# Status to the hub
set outputs [get_ports {stat_ready stat_release_errors*}]
set_output_delay {*}$outside -max $bank_budget_status $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chain ends
set_input_delay {*}$outside -max $bank_budget_scan_in [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $bank_budget_scan_out [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
