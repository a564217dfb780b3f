# Update partition floorplan

# Take the frozen outline, whose height is the bank's, and report the starting utilization
set area [netlist_area]
set fixed_area [expr {[dict get $area cells] + [dict get $area macros]}]
lassign $DIE_SIZE die_width die_height
set core_width [expr {$die_width - 2 * $CORE_MARGIN}]
set core_height [expr {$die_height - 2 * $CORE_MARGIN}]
set taps [tap_area_estimate $core_width $core_height $TAP_DISTANCE]
puts [format "update: cells %.1f um2, macros %.1f um2, taps about %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
  [dict get $area cells] [dict get $area macros] $taps $core_width $core_height \
  [expr {100 * ($fixed_area + $taps) / ($core_width * $core_height)}]]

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
