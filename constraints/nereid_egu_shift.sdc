# Nereid-EGU top level, scan shift mode

# Shift clocks, one for the core chains and one for the ring chain
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test mode on
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chain ends, the ring chain on index 2
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set inputs [get_ports {scan_in[2]}]
set_input_delay {*}$ring -max 2000 $inputs
set_input_delay {*}$ring -min 0 $inputs
set outputs [get_ports {scan_out[2]}]
set_output_delay {*}$ring -max 2000 $outputs
set_output_delay {*}$ring -min 0 $outputs

# Functional ports, held by the tester during shift
set core_inputs [get_ports {grad_valid grad_marker grad_table* grad_row* grad_beat* grad_data* axi_arready axi_awready axi_wready axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_bvalid axi_bresp*}]
set core_outputs [get_ports {grad_credit axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set inputs [get_ports {ring_in_valid ring_in_data* ring_in_credit}]
set_input_delay {*}$ring -max 2000 $inputs
set_input_delay {*}$ring -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data* ring_out_credit}]
set_output_delay {*}$ring -max 2000 $outputs
set_output_delay {*}$ring -min 0 $outputs

# Asynchronous resets
# rst_n and ring_rst_n reach the first stage of their two-flop synchronizers and no clock launches them. Bound the wire to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# rst_n also gates axi_arvalid, axi_awvalid and axi_wvalid at the pins. The tester holds rst_n during shift, but the path keeps a bound, and the one above would leave nothing after the valids' 2000 ps output delay. Give it one core period beyond that delay, as the synchronizer wires have.
set_max_delay 3250 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]

# Ring and core crossings
# The two shift clocks come from separate tester pins and no chain mixes them. Bound the functional paths between them as in functional mode, and drop hold, which means nothing between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
