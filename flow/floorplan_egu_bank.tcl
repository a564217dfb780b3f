# Bank floorplan

# Take the frozen outline and report the starting utilization
set area [netlist_area]
set fixed_area [expr {[dict get $area cells] + [dict get $area macros]}]
lassign $DIE_SIZE die_width die_height
set core_width [expr {$die_width - 2 * $CORE_MARGIN}]
set core_height [expr {$die_height - 2 * $CORE_MARGIN}]
set taps [tap_area_estimate $core_width $core_height $TAP_DISTANCE]
puts [format "bank: cells %.1f um2, macros %.1f um2, taps about %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
  [dict get $area cells] [dict get $area macros] $taps $core_width $core_height \
  [expr {100 * ($fixed_area + $taps) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $CORE_MARGIN
set core_bottom $CORE_MARGIN
set core_right [expr {$die_width - $CORE_MARGIN}]

# Place the partial-sum macros as two mirrored pairs about the merge channel.
# The west macro of each pair is mirrored so that its pins face east into the channel.
set sums [instances_of fakeregfile_128x64]
if {[llength $sums] != 4} {
  error "expected 4 partial-sum macros, found [llength $sums]"
}
set sums_master [[lindex $sums 0] getMaster]
set sums_width [microns [$sums_master getWidth]]
set sums_height [microns [$sums_master getHeight]]
set pair_pitch [snap_up $sums_height $SITE_STEP_Y]
set east_column [snap_up [expr {$core_left + $sums_width + $MERGE_CHANNEL}] $SITE_STEP_X]

# Move the upright column until its pins stand at the same offset from the M5 tracks as the mirrored
# column's. With every pin centred on a track, the router left M4 spacing faults and shorts at each pin.
set pin_box [[$sums_master findMTerm wclk] getBBox]
set pin_width [microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]
set phase [expr {fmod($core_left + $sums_width - $pin_width - $east_column, $M5_PITCH)}]
if {$phase < 0} {
  set phase [expr {$phase + $M5_PITCH}]
}
set east_column [expr {$east_column + $phase}]
foreach {west east} $sums row {0 1} {
  set y [expr {$core_bottom + $row * $pair_pitch}]
  place_macro -macro_name [$west getName] -location [list $core_left $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_column $y] -orientation R0
}

# Stand the conflict table at the east edge below the east pins, its pins facing west toward the lookup logic
set table [instances_of fakeram7_256x34]
if {[llength $table] != 1} {
  error "expected 1 conflict table macro, found [llength $table]"
}
set table_width [microns [[$table getMaster] getWidth]]
set table_x [snap_down [expr {$core_right - $table_width}] $SITE_STEP_X]
place_macro -macro_name [$table getName] -location [list $table_x $core_bottom] -orientation R0
fix_macros

# Put the pins at the northeast corner, inputs on the east half of the north edge and outputs on the north half of the east edge
place_edge_pins [ordered_ports $PINS_NORTH] north [expr {$die_width / 2}] [expr {$die_width - $CORE_MARGIN}] $PIN_LAYER_NORTH
place_edge_pins [ordered_ports $PINS_EAST] east [expr {$die_height / 2}] [expr {$die_height - $CORE_MARGIN}] $PIN_LAYER_EAST
