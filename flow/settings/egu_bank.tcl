# Bank partition settings

# Floorplan, in the outline frozen with the RTL
set DIE_SIZE {97.2 97.2}
set PDN_KIND partition
set CORE_UTILIZATION 0.54
set CORE_MARGIN 2.16
set MACRO_HALO 2.0
set MERGE_CHANNEL 20.0
set M5_PITCH 0.048
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Pins, in order of rising coordinate along each edge
set PIN_LAYER_NORTH M5
set PIN_LAYER_EAST M4
set PINS_NORTH {
  clk rst_n scan_en scan_in
  in_valid in_marker in_key in_beat in_data
  rel_valid rel_set rel_way
  cfg_valid cfg_write cfg_addr cfg_data
  ev_grant
}
set PINS_EAST {
  in_credit
  ev_req ev_valid ev_marker ev_key ev_set ev_way ev_data
  stat_ready stat_release_errors
  scan_out
}

# Scan port bits of each clock's chains
set SCAN_CHAINS {clk {0 1}}
set SCAN_BAND 5.4
set SCAN_END_FANOUT 4

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# Placement
set PLACE_DENSITY 0.65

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
  nand2 NAND2x2_ASAP7_75t_L 2
  nor2 NOR2x2_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  dff DFFHQNx1_ASAP7_75t_L 2
}

# Clock tree
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CLOCK_MAX_SKEW 25
set CLOCK_MAX_SLEW 50
set CLOCK_CLUSTER_SIZE 24
set CLOCK_NDR_LAYERS M4:M6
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
# gap g between the stage's own FF figure after its routing and sign-off's (run 028: 2.7 ps at
# 800 MHz, 2.8 ps at 1.0 GHz). Two rounds at most.
set ECO_HOLD_MARGIN {800 12.7 1000 12.8}
set ECO_ROUNDS 2

# Global routing capacity kept back on each layer, and the slack in ps that detailed routing waits for
set ROUTING_ADJUSTMENTS {M2-M6 0.25}
set GLOBAL_ROUTE_SETUP_LIMIT -25
set GLOBAL_ROUTE_HOLD_LIMIT -5

# Fill, in each threshold voltage, since the implant of a gap must match its neighbours
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
source $::env(FLOW_DIR)/settings/grade_$::env(SPEED_GRADE).tcl
