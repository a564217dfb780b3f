# Update partition settings

# Floorplan
set PDN_KIND partition
set CORE_UTILIZATION 0.56
set CORE_MARGIN 2.16
set MACRO_HALO 2.0
set STAGING_CHANNEL 20.0
set STAGING_ORDER {*low* *high*}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# Pins, in order of rising coordinate along each edge
set PIN_LAYER_NORTH M5
set PIN_LAYER_WEST M4
set PINS_NORTH {
  axi_arvalid axi_arready axi_araddr
  axi_rvalid axi_rready axi_rdata axi_rresp axi_rlast
  axi_awvalid axi_awready axi_awaddr
  axi_wvalid axi_wready axi_wdata axi_wlast
  axi_bvalid axi_bready axi_bresp
}
set PINS_WEST {
  scan_out scan_in scan_en
  rel_valid rel_bank rel_set rel_way
  ev_credit
  ev_valid ev_marker ev_bank ev_set ev_way ev_key ev_beat ev_data
  cfg_valid cfg_write cfg_addr cfg_data cfg_rdata
  rst_n clk
}

# Scan port bits of each clock's chains
set SCAN_CHAINS {clk {0 1}}
set SCAN_BAND 5.4

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6

# Placement
set PLACE_DENSITY 0.65
