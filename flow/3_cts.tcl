# Clock tree stage

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl
source $::env(FLOW_DIR)/report.tcl

read_db $::env(RESULTS_DIR)/2_place.odb
set block [ord::get_db_block]

# Read the constraints with ideal clocks for the tree
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

# Build the scan enable tree
source $::env(FLOW_DIR)/scan_enable_tree.tcl
detailed_placement

# Take the SRAMs' clock pins off the clock net, so that the tree builder does not give them a macro tree of their own
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || 1 ni [lmap pattern $MACROS_ON_REGISTER_TREE {string match $pattern [$master getName]}]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $MACRO_CLOCK_PINS && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Build the register tree with a bounded skew and slew
clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER \
  -max_skew $CLOCK_MAX_SKEW -max_slew $CLOCK_MAX_SLEW -sink_clustering_size $CLOCK_CLUSTER_SIZE \
  -apply_ndr none

# Keep the spare flops from repair now that the tree is built
foreach inst [$block getInsts] {
  if {[string match $SPARE_PREFIX* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
  }
}

# Find the leaf buffers of the ungated tree, following buffers from the SRAMs' old clock net
set leaf_buffers {}
set pending [lsort -unique [lmap {iterm net} $macro_clock_pins {set net}]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDF* [$master getName]]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaf_buffers [$driver getInst]
  }
}

# Give each SRAM a separate clock buffer beside its clock pins, fed from the net ahead of the nearest
# leaf buffer. The macro is then clocked one buffer below the branch, as the registers around it are,
# and that leaf's registers keep their latency.
set macro_pins {}
foreach {iterm net} $macro_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e30
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set branch [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $CLOCK_MACRO_BUFFER] clock_macro_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_macro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "clock: %s on %s, fed from %s, %.1f um from leaf buffer %s" $name [$buffer getName] \
    [$branch getName] [microns $nearest_distance] [$nearest getName]]
  incr index
}

# Give the trunk nets, which drive no register, double width and spacing where the settings ask for it
if {$CLOCK_NDR_LAYERS ne ""} {
  create_ndr -name clock_trunk -width [list $CLOCK_NDR_LAYERS *2] -spacing [list $CLOCK_NDR_LAYERS *2]
}
set trunks 0
foreach net [$block getNets] {
  if {$CLOCK_NDR_LAYERS eq "" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [string match SDF* [$master getName]])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock: $trunks trunk nets on the double width and spacing rule"
detailed_placement

# Read the constraints again behind the tree, at both corners
source $::env(FLOW_DIR)/constraints.tcl
estimate_parasitics -placement

report_timing_stage 3_cts_tree
report_clock_stage $::env(REPORTS_DIR)/3_cts_clock.rpt

# Repair limits, setup and hold at the slow and fast corners
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

# Save and report
estimate_parasitics -placement
report_timing_stage 3_cts
report_hold_stage 3_cts
write_db $::env(RESULTS_DIR)/3_cts.odb
write_def $::env(RESULTS_DIR)/3_cts.def
