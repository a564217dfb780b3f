# Top level settings

# Floorplan
set PDN_KIND top
set CHANNEL 12.0
set NORTH_STRIP 12.0
set PARTITION_HALO 1.0
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25
set MACRO_HALO $PARTITION_HALO

# Tiles: instance, orientation, row and column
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

# Routing: M7 alone crosses the partitions
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PARTITION_BLOCKED_LAYERS {M2 M3 M4 M5 M6}
set PARTITION_BLOCKAGE_INSET 0.5

# Placement
set PLACE_DENSITY 0.6
