# Post-route ECO stage
#
# Reads the routed database, extracts it and reads the parasitics into the SS and FF corners, and
# repairs what still misses there: setup below 0 and hold below the grade's repair margin R in
# ECO_HOLD_MARGIN, which the level's settings derive. Only new and resized cells move: every other
# cell, the spares included, is locked while the new ones are legalized. The changed nets are routed
# again, the level is extracted again and the stage takes another round while hold is still short, up
# to ECO_ROUNDS rounds. Where nothing misses, the routed database passes through unchanged.
#
# The router may move wires of nets that no edit touched, so the stage lists no rerouted nets itself:
# the make rule compares the wires of the routed DEF and of this stage's DEF.

source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(DESIGN_NAME).tcl
source $::env(FLOW_DIR)/report.tcl

read_db $::env(RESULTS_DIR)/4_route.odb
source $::env(FLOW_DIR)/constraints.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS
foreach {layers share} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $share
}

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
set margin [dict get $ECO_HOLD_MARGIN $::env(SPEED_GRADE)]
set reports $::env(REPORTS_DIR)

# Give the listed input and output ports their extra hold margin, as a lower minimum input delay and
# a negative minimum output delay, until the stage's last report
set input_margin 0
if {[info exists ECO_INPUT_HOLD_MARGIN]} {
  set input_margin [dict get $ECO_INPUT_HOLD_MARGIN $::env(SPEED_GRADE)]
}
set output_margin 0
if {[info exists ECO_OUTPUT_HOLD_MARGIN]} {
  set output_margin [dict get $ECO_OUTPUT_HOLD_MARGIN $::env(SPEED_GRADE)]
}
proc eco_port_delays {input_value output_value} {
  if {$::input_margin > 0} {
    set_input_delay {*}$::port_reference -min $input_value [get_ports $::ECO_INPUT_HOLD_PORTS]
  }
  if {$::output_margin > 0} {
    set_output_delay {*}$::port_reference -min $output_value [get_ports $::ECO_OUTPUT_HOLD_PORTS]
  }
}
if {$input_margin > 0 || $output_margin > 0} {
  set port_reference [at_mean_arrival clk]
  eco_port_delays [expr {-$input_margin}] [expr {-$output_margin}]
  if {$input_margin > 0} {
    puts "layout: ECO holds [llength [get_ports $ECO_INPUT_HOLD_PORTS]] input ports to $input_margin ps more hold"
  }
  if {$output_margin > 0} {
    puts "layout: ECO holds [llength [get_ports $ECO_OUTPUT_HOLD_PORTS]] output ports to $output_margin ps more hold"
  }
}

# Extract the routed level and read its parasitics into every corner
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach scene [corner_names] {
    read_spef -corner $scene $::env(RESULTS_DIR)/$name.spef
  }
}

# Worst hold slack at FF, the corner that the margin is set at
proc eco_hold_ff {} {
  return [worst_slack min FF]
}

# Masters of every instance, to find what the stage added and resized
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

eco_extract 4_eco_before
report_timing_stage 4_eco_before
report_hold_stage 4_eco_before
set before [eco_masters]

set round 0
while {1} {
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts [format "layout: ECO round %d starts at setup %.1f ps, hold %.1f ps (FF %.1f ps) against a margin of %s ps" \
    $round $setup $hold [eco_hold_ff] $margin]
  if {$setup >= 0 && $hold >= $margin} {
    break
  }
  if {$round == $ECO_ROUNDS} {
    puts "layout: ECO stops after $round rounds with setup $setup ps and hold $hold ps"
    break
  }
  incr round

  # Lock every placed cell, so that only what the repair adds or resizes moves
  set start [eco_masters]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold < $margin} {
    repair_timing -hold -hold_margin $margin -setup_margin 0
  }

  # Unlock the resized cells, whose new outline may need legal room, then place the new ones
  foreach inst $locked {
    set name [$inst getName]
    if {[dict get $start $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect

  # Take the wires off every net with a new, resized or moved pin
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "layout: ECO round $round routes [dict size $touched] nets again"
  global_route -end_incremental -congestion_report_file $reports/4_eco_congestion.rpt

  # Route in detail. Where a pin of an untouched net lost its access, take that net's wires off too.
  set violations $reports/4_eco_drc.rpt
  file delete $violations
  if {[catch {detailed_route -output_drc $violations -verbose 1} message]} {
    if {![string match "*DRT-1231*" $message] && ![string match "*access point*" $message]} {
      error $message
    }
    puts "layout: ECO detailed route stopped on pin access, routing every net with a wire again: $message"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $violations -verbose 1
  }
  set count [router_violations $violations]
  puts "layout: ECO round $round left $count router violations"
  if {$count > 0} {
    write_db $::env(RESULTS_DIR)/4_eco_failed.odb
    error "ECO round $round left $count router violations, see $violations"
  }

  eco_extract 4_eco
  report_timing_stage 4_eco_round$round
  report_hold_stage 4_eco_round$round
}

# Count the cells that the stage added, resized and removed; the make rule lists them from the DEFs
if {$input_margin > 0 || $output_margin > 0} {
  eco_port_delays 0 0
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name master} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "layout: ECO took %d rounds, added %d cells, resized %d and removed %d; setup %.1f ps, hold %.1f ps (FF %.1f ps)" \
  $round $added $resized $removed [worst_slack max] [worst_slack min] [eco_hold_ff]]
if {$round == 0} {
  puts "layout: ECO changed nothing"
}

# Hold at FF of the worst ends, on which the gap g to sign-off's figures is measured
report_checks -path_delay min -scenes FF -group_path_count 3000 -format end -digits 2 > $reports/4_eco_hold_ff_ends.rpt

write_db $::env(RESULTS_DIR)/4_eco.odb
write_def $::env(RESULTS_DIR)/4_eco.def
