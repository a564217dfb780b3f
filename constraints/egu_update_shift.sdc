# Update partition, scan shift mode

# Speed grade, named by SPEED_GRADE
source constraints/grade_$::env(SPEED_GRADE).tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode on
set_case_analysis 1 [get_ports scan_en]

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

# Scan chain ends
set_input_delay {*}$outside -max $update_budget_shift [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $update_budget_shift [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, held by the tester during shift
set inputs [get_ports {rst_n cfg_valid cfg_write cfg_addr* cfg_data* ev_valid ev_marker ev_bank* ev_set* ev_way* ev_key* ev_beat* ev_data* axi_arready axi_awready axi_wready axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_bvalid axi_bresp*}]
set_input_delay {*}$outside -max $update_budget_shift $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {cfg_rdata* ev_credit rel_* axi_arvalid axi_araddr* axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wlast axi_rready axi_bready}]
set_output_delay {*}$outside -max $update_budget_shift $outputs
set_output_delay {*}$outside -min 0 $outputs
