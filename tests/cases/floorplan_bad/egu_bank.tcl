# Bank partition settings that route signals on M7

# Floorplan
set PDN_KIND partition
set CORE_UTILIZATION 0.54
set CORE_MARGIN 2.16
set MACRO_HALO 2.0
set MERGE_CHANNEL 20.0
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

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# Placement
set PLACE_DENSITY 0.65
