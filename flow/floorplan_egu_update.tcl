# Update partition floorplan

# Take the bank's die height, so that the top's north row has one height, and size the width from the netlist
set area [netlist_area]
set fixed_area [expr {[dict get $area cells] + [dict get $area macros]}]
if {[info exists ::env(TILE_HEIGHT_DEF)]} {
  set die_height [def_die_height $::env(TILE_HEIGHT_DEF)]
  set core_height [expr {$die_height - 2 * $CORE_MARGIN}]
} else {
  set core_height [snap_up [expr {sqrt($fixed_area / $CORE_UTILIZATION)}] $SITE_STEP_Y]
  set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
}
set width [expr {$fixed_area / $CORE_UTILIZATION / $core_height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [tap_area_estimate $width $core_height $TAP_DISTANCE]
  set width [expr {($fixed_area + $taps) / $CORE_UTILIZATION / $core_height}]
}
set core_width [snap_up $width $SITE_STEP_X]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
puts [format "update: cells %.1f um2, macros %.1f um2, taps about %.1f um2, core %.3f x %.3f um" \
  [dict get $area cells] [dict get $area macros] $taps $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the staging macros on the south edge as a mirrored pair about a shared channel, bits 63:0 to the west
set staging {}
foreach pattern $STAGING_ORDER {
  set matches [lsearch -all -inline -glob [lmap inst [instances_of fakeram_256x64] {$inst getName}] $pattern]
  if {[llength $matches] != 1} {
    error "expected one staging macro named $pattern, found [llength $matches]"
  }
  lappend staging [[ord::get_db_block] findInst [lindex $matches 0]]
}
set staging_width [microns [[[lindex $staging 0] getMaster] getWidth]]
set pair_width [expr {2 * $staging_width + $STAGING_CHANNEL}]
set west_x [snap_down [expr {$CORE_MARGIN + ($core_width - $pair_width) / 2}] $SITE_STEP_X]
set east_x [snap_up [expr {$west_x + $staging_width + $STAGING_CHANNEL}] $SITE_STEP_X]
place_macro -macro_name [[lindex $staging 0] getName] -location [list $west_x $CORE_MARGIN] -orientation MY
place_macro -macro_name [[lindex $staging 1] getName] -location [list $east_x $CORE_MARGIN] -orientation R0
fix_macros

# Put the AXI pins on the north edge in the top's order, and the hub ports on the west edge
place_edge_pins [ordered_ports $PINS_NORTH] north $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] $PIN_LAYER_NORTH
place_edge_pins [ordered_ports $PINS_WEST] west $CORE_MARGIN [expr {$die_height - $CORE_MARGIN}] $PIN_LAYER_WEST
