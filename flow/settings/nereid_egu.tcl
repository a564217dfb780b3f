# Top level settings

# Floorplan
set PDN_KIND top
set CHANNEL 12.0
set NORTH_STRIP 12.0
set PARTITION_HALO 1.0
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set MACRO_HALO $PARTITION_HALO

# Tiles (instance, orientation, row and column)
set TILES {
  u_bank0  R0 north west
  u_update R0 north east
  u_bank1  R0 south west
  u_bank2  R0 south centre
  u_bank3  MY south east
}

# Pins on the north edge, west to east, then the scan pins on the west edge, south to north
set PIN_LAYER_NORTH M5
set PIN_LAYER_WEST M4
set PINS_RING {
  ring_in_valid ring_in_data ring_in_credit
  ring_out_valid ring_out_data ring_out_credit
  ring_clk ring_rst_n
}
set PINS_CLOCK {clk rst_n}
set PINS_LINK {grad_valid grad_marker grad_table grad_row grad_beat grad_data grad_credit}
set PINS_AXI {
  axi_arvalid axi_arready axi_araddr axi_arlen axi_arsize axi_arburst
  axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast
  axi_awvalid axi_awready axi_awaddr axi_awlen axi_awsize axi_awburst
  axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast
  axi_bvalid axi_bready axi_bresp
}
set PINS_WEST {scan_en scan_in scan_out}

# Scan port bits of each clock's chains
set SCAN_CHAINS {clk {0 1} ring_clk {2}}
set SCAN_BAND 5.4
set SCAN_END_FANOUT 4

# Routing, with M7 alone over the partitions
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PARTITION_BLOCKED_LAYERS {M2 M3 M4 M5 M6}
set PARTITION_BLOCKAGE_INSET 0.5

# Placement
set PLACE_DENSITY 0.6

# Spare clusters, so that every point of the standard-cell area lies within the reach in um of a
# spare of each kind, with the spread of a cluster's cells around its point
set SPARE_REACH 25
set SPARE_SPREAD 4
set SPARE_EDGE 1.0
set SPARE_GRID 1.08
set SPARE_PASSES 2

# Kinds of a cluster with their cells and counts, in LVT for reach
# AO22 with a spare inverter on one pair stands in for a two-input multiplexer, which the library lacks.
set SPARE_CLUSTER {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx4f_ASAP7_75t_L 1
  nand2 NAND2x2_ASAP7_75t_L 1
  nor2 NOR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  dff DFFHQNx1_ASAP7_75t_L 1
}

# Clock tree
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CLOCK_MAX_SKEW 25
set CLOCK_MAX_SLEW 50
set CLOCK_CLUSTER_SIZE 24
# Route the top's trunks with the default rule. Doubled, the trunks through the 12 um north strip
# detoured and reached the AXI slices 35 ps later on the global routes than estimated.
set CLOCK_NDR_LAYERS ""
set MACROS_ON_REGISTER_TREE {fake*}
set MACRO_CLOCK_PINS {clk wclk rclk}
set CLOCK_MACRO_BUFFER BUFx12f_ASAP7_75t_L

# Scan enable tree
set SCAN_ENABLE_LEAF_BUFFER BUFx4_ASAP7_75t_R
set SCAN_ENABLE_BRANCH_BUFFER BUFx8_ASAP7_75t_R
set SCAN_ENABLE_LEAF_FANOUT 24
set SCAN_ENABLE_BRANCH_FANOUT 8

# Timing repair, in ps
set SETUP_MARGIN 20
set HOLD_MARGIN 20
set ROUTE_SETUP_MARGIN 10

# Post-route ECO stage, in ps: repair margin R of each grade, the hold target H of 10 ps at FF plus the
# gap g between the stage's own FF figure after its routing and sign-off's (run 028: 1.9 ps at
# 800 MHz, 5.9 ps at 1.0 GHz). At 1.0 GHz the margin stops at 13 ps, because hold buffers on the AXI
# R and B handshakes cost their budgets at SS. Two rounds at most.
set ECO_HOLD_MARGIN {800 11.9 1000 13}
set ECO_ROUNDS 2

# Extra hold margin of the stage at the gradient link and core scan inputs, in ps. Their input delay
# counts from the mean clock arrival, which the stage and sign-off each find on their own extraction,
# so their gap is larger (8.0 ps at 800 MHz in run 030, against 1.9 ps at the top's other ends).
set ECO_INPUT_HOLD_MARGIN {800 8 1000 0}
set ECO_INPUT_HOLD_PORTS {grad_valid grad_marker grad_table* grad_row* grad_beat* grad_data* scan_in[0] scan_in[1]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}

# Extra hold margin of the stage at the AXI request outputs, in ps. Flat timing counts their output
# delay from the mean clock arrival over every level's registers, which at 1.0 GHz lies about 46 ps
# at FF after the top's own (run 030), so the top's own margin leaves them under the target there.
set ECO_OUTPUT_HOLD_MARGIN {800 0 1000 50}
set ECO_OUTPUT_HOLD_PORTS {axi_arvalid axi_araddr* axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wlast}

# Global routing capacity kept back on each layer, and the slack in ps that detailed routing waits for
set ROUTING_ADJUSTMENTS {M2-M7 0.25}
set GLOBAL_ROUTE_SETUP_LIMIT -25
set GLOBAL_ROUTE_HOLD_LIMIT -5

# Fill, in each threshold voltage, since the implant of a gap must match its neighbours
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
source $::env(FLOW_DIR)/settings/grade_$::env(SPEED_GRADE).tcl
