# Top floorplan

# Find the tiles and their sizes from the partitions' abstracts
set block [ord::get_db_block]
foreach {name orient row column} $TILES {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "tile $name is not a hardened partition in the netlist"
  }
  set tile_width($name) [microns [[$inst getMaster] getWidth]]
  set tile_height($name) [microns [[$inst getMaster] getHeight]]
}

# Lay out the south row of three banks with channels of at most CHANNEL.
# Tile corners snap down to the M5 pitch, so that the partitions' pins fall on the top's tracks.
set track 0.048
set south_height [expr {max($tile_height(u_bank1), $tile_height(u_bank2), $tile_height(u_bank3))}]
set tile_x(u_bank1) 0.0
set tile_x(u_bank2) [snap_down [expr {$tile_width(u_bank1) + $CHANNEL}] $track]
set tile_x(u_bank3) [snap_down [expr {$tile_x(u_bank2) + $tile_width(u_bank2) + $CHANNEL}] $track]

# A mirrored bank's pins fall on tracks only if its right edge sits half a pitch off the grid
set offset [expr {fmod($tile_x(u_bank3) + $tile_width(u_bank3) - $track / 2, $track)}]
if {$offset > 1e-6 && $track - $offset > 1e-6} {
  set tile_x(u_bank3) [expr {$tile_x(u_bank3) - $offset}]
}
set die_width [expr {$tile_x(u_bank3) + $tile_width(u_bank3)}]

# Put the north row above the horizontal channel, bank 0 in the west, the update partition in the east and the hub region between them
set north_y [snap_down [expr {$south_height + $CHANNEL}] $track]
set north_height [expr {max($tile_height(u_bank0), $tile_height(u_update))}]
set tile_x(u_bank0) 0.0
set tile_x(u_update) [snap_down [expr {$die_width - $tile_width(u_update)}] $track]
set die_height [snap_up [expr {$north_y + $north_height + $NORTH_STRIP}] 0.27]
set hub_left [expr {$tile_x(u_bank0) + $tile_width(u_bank0) + $CHANNEL}]
set hub_right [expr {$tile_x(u_update) - $CHANNEL}]
puts [format "top: die %.3f x %.3f um (%.2f:1), hub region %.3f um wide" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$hub_right - $hub_left}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Drop the rows along the north and south edges. Their outer rails lie on the die's edge,
# where the grid can place no via, so cells there would hang on a rail fed only from its ends.
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# Place the partitions
foreach {name orient row column} $TILES {
  set y [expr {$row eq "north" ? $north_y : 0.0}]
  place_macro -macro_name $name -location [list $tile_x($name) $y] -orientation $orient -exact
}
fix_macros

# Keep the top's signals on M7 over each partition
set tech [ord::get_db_tech]
foreach {name orient row column} $TILES {
  set box [[$block findInst $name] getBBox]
  set inset [dbu $PARTITION_BLOCKAGE_INSET]
  foreach layer_name $PARTITION_BLOCKED_LAYERS {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# Place the north pins (ring group with clk and rst_n at the northwest corner, gradient link above the hub region, AXI above the update partition)
set bank0_right [expr {$tile_x(u_bank0) + $tile_width(u_bank0)}]
place_edge_pins [ordered_ports [concat $PINS_RING $PINS_CLOCK]] north 1.0 $bank0_right $PIN_LAYER_NORTH
place_edge_pins [ordered_ports $PINS_LINK] north $hub_left $hub_right $PIN_LAYER_NORTH
place_edge_pins [ordered_ports $PINS_AXI] north $tile_x(u_update) [expr {$die_width - 1.0}] $PIN_LAYER_NORTH

# Scan pins on the west edge in the horizontal channel, clear of the partitions
place_edge_pins [ordered_ports $PINS_WEST] west $south_height $north_y $PIN_LAYER_WEST
