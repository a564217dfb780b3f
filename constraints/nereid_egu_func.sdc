# Nereid-EGU top level, functional mode

# Speed grade, named by SPEED_GRADE
source constraints/grade_$::env(SPEED_GRADE).tcl

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test mode off
set_case_analysis 0 [get_ports scan_en]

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

# Gradient link
set link_inputs [get_ports {grad_valid grad_marker grad_table* grad_row* grad_beat* grad_data*}]
set_input_delay {*}$core -max 550 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 600 [get_ports grad_credit]
set_output_delay {*}$core -min 0 [get_ports grad_credit]

# AXI read address
set outputs [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst*}]
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 550 [get_ports axi_arready]
set_input_delay {*}$core -min 0 [get_ports axi_arready]

# AXI read data
set inputs [get_ports {axi_rvalid axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 600 [get_ports axi_rready]
set_output_delay {*}$core -min 0 [get_ports axi_rready]

# AXI write address
set outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst*}]
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 550 [get_ports axi_awready]
set_input_delay {*}$core -min 0 [get_ports axi_awready]

# AXI write data
set outputs [get_ports {axi_wvalid axi_wdata* axi_wstrb* axi_wlast}]
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 550 [get_ports axi_wready]
set_input_delay {*}$core -min 0 [get_ports axi_wready]

# AXI write response
set inputs [get_ports {axi_bvalid axi_bresp*}]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 600 [get_ports axi_bready]
set_output_delay {*}$core -min 0 [get_ports axi_bready]

# Register ring
set inputs [get_ports {ring_in_valid ring_in_data* ring_in_credit}]
set_input_delay {*}$ring -max 2000 $inputs
set_input_delay {*}$ring -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data* ring_out_credit}]
set_output_delay {*}$ring -max 2000 $outputs
set_output_delay {*}$ring -min 0 $outputs

# Scan chain ends, the ring chain on index 2
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$core -max 250 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set inputs [get_ports {scan_in[2]}]
set_input_delay {*}$ring -max 250 $inputs
set_input_delay {*}$ring -min 0 $inputs
set outputs [get_ports {scan_out[2]}]
set_output_delay {*}$ring -max 250 $outputs
set_output_delay {*}$ring -min 0 $outputs

# Asynchronous resets
# rst_n and ring_rst_n reach the first stage of their two-flop synchronizers and no clock launches them. Bound the wire to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# rst_n also gates axi_arvalid, axi_awvalid and axi_wvalid at the pins, so that they fall as soon as the subordinate can see the reset. A subordinate that samples rst_n low at one edge acts on it at the next, so bound the path to one core period with the 550 ps output delay counted in it, and the valids are low at the subordinate by that next edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]

# Ring and core crossings
# The ring node's request and the core's acknowledge cross through two-flop synchronizers, and the address, data and read data that they qualify stay stable while the request is up. Bound every path between the clocks to one core period so that the words settle before the synchronized request is seen, and drop hold, which means nothing between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
