# Floorplan and scan check

set level $::env(DESIGN_NAME)
set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib.tcl
set settings $flow_dir/settings/$level.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings $::env(CHECK_SETTINGS)
}
source $settings

# Floorplan and scan targets
set target_utilization [dict create egu_bank 0.54 egu_update 0.56]
set utilization_tolerance 0.01
set signal_layers [dict create egu_bank {M2 M6} egu_update {M2 M6} nereid_egu {M2 M7}]
set partition_blocked_layers {M2 M3 M4 M5 M6}
set least_macro_halo [dict create egu_bank 2.0 egu_update 2.0 nereid_egu 1.0]
set chains_per_clock [dict create egu_bank {clk 2} egu_update {clk 2} nereid_egu {clk 2 ring_clk 1}]
set top_chain_ports 13
set most_channel 12.0
set north_strip 12.0
set aspect_range {1.35 1.65}
set most_slvt_share 0.32

set failures 0
proc result {rule passed detail} {
  if {$passed} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

# Read the technology, the cells, the macros and the placed design
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {$level eq "nereid_egu"} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
puts "check: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Signal pin side of a macro master (west or east), empty when its pins are not on one long side on M4
proc macro_pin_side {master} {
  set width [$master getWidth]
  set sides {}
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
        if {[$shape xMin] == 0} {
          lappend sides west
        } elseif {[$shape xMax] == $width} {
          lappend sides east
        } else {
          lappend sides inside
        }
      }
    }
  }
  set sides [lsort -unique $sides]
  if {[lsort -unique $layers] ne "M4" || [llength $sides] != 1 || $sides eq "inside" \
      || [$master getHeight] <= $width} {
    return ""
  }
  return $sides
}

# Side of the die that an instance's pin side faces, after orientation
proc placed_pin_side {inst} {
  set side [macro_pin_side [$inst getMaster]]
  if {[$inst getOrient] ni {R0 MY}} {
    return ""
  }
  if {$side ne "" && [$inst getOrient] eq "MY"} {
    set side [expr {$side eq "west" ? "east" : "west"}]
  }
  return $side
}

# Settings
puts "check: $level, settings from $settings"
lassign [dict get $signal_layers $level] low high
result routing_layers [expr {$MIN_ROUTING_LAYER eq $low && $MAX_ROUTING_LAYER eq $high}] \
  "signal layers $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, target $low to $high"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $high] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] < 2} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result routing_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] pins outside $low to $high [lrange $high_pins 0 4]"

# Utilization at the floorplan, cells, taps and macros over the core
if {[dict exists $target_utilization $level]} {
  set wanted [dict get $target_utilization $level]
  result utilization [expr {abs($CORE_UTILIZATION - $wanted) < 1e-6}] \
    "setting $CORE_UTILIZATION, target $wanted"
  if {[info exists ::env(CHECK_FLOORPLAN_DEF)] && [file exists $::env(CHECK_FLOORPLAN_DEF)]} {
    set floorplan_area 0.0
    set stream [open $::env(CHECK_FLOORPLAN_DEF)]
    set text [read $stream]
    close $stream
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    set in_components 0
    foreach line [split $text \n] {
      if {[string match "COMPONENTS *" $line]} {
        set in_components 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        set in_components 0
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set floorplan_area [expr {$floorplan_area + [master_area $master]}]
      }
    }
    set core [$block getCoreArea]
    set measured [expr {$floorplan_area / ([microns [$core dx]] * [microns [$core dy]])}]
    result utilization [expr {abs($measured - $wanted) <= $utilization_tolerance}] \
      [format "%.2f%% at the floorplan, target %.0f%% within %.0f points" [expr {100 * $measured}] \
        [expr {100 * $wanted}] [expr {100 * $utilization_tolerance}]]
  } else {
    result utilization 0 "no floorplan DEF to measure (CHECK_FLOORPLAN_DEF)"
  }
}

# SLVT share of the logic cells, leaving out taps and fill
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {double($slvt_cells) / max(1, $logic_cells)}]
result threshold_voltage [expr {$logic_cells > 0 && $slvt_share <= $most_slvt_share}] \
  [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%" $slvt_cells $logic_cells \
    [expr {100 * $slvt_share}] [expr {100 * $most_slvt_share}]]

# Macros stand upright, R0 or MY, with their pins on one long side on M4
set bad_orient {}
set bad_pins {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  if {$level ne "nereid_egu" && [macro_pin_side [$inst getMaster]] eq ""} {
    lappend bad_pins [$inst getName]
  }
}
result macro_orientation [expr {[llength $bad_orient] == 0}] \
  "[llength $macros] macros, rotated or flipped: [join $bad_orient {, }]"
if {$level ne "nereid_egu"} {
  result macro_pins [expr {[llength $bad_pins] == 0}] \
    "macros without signal pins on one long side on M4: $bad_pins"
}

# Keep-outs, with no standard cell within the halo of a macro
set wanted_halo [dict get $least_macro_halo $level]
result keepout [expr {$MACRO_HALO >= $wanted_halo}] "halo setting $MACRO_HALO um, at least $wanted_halo um"
set intruders {}
set halo [dbu $MACRO_HALO]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
result keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"

# Macro arrangement
if {$level eq "egu_bank"} {
  set sums {}
  set tables {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 {lappend sums $inst}
      fakeram7_256x34 {lappend tables $inst}
    }
  }
  set pairs_ok [expr {[llength $sums] == 4}]
  set channels {}
  foreach inst $sums {
    if {[placed_pin_side $inst] ne "east"} {
      continue
    }
    set box [$inst getBBox]
    set partner ""
    foreach other $sums {
      set other_box [$other getBBox]
      if {[placed_pin_side $other] eq "west" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      set pairs_ok 0
    } else {
      lappend channels [list [$box xMax] [[$partner getBBox] xMin]]
    }
  }
  set pairs_ok [expr {$pairs_ok && [llength $channels] == 2 && [llength [lsort -unique $channels]] == 1}]
  result macro_arrangement $pairs_ok \
    "partial-sum macros in two mirrored pairs facing one shared channel ([llength $channels] pairs)"
  set table_ok [expr {[llength $tables] == 1}]
  if {$table_ok} {
    set box [[lindex $tables 0] getBBox]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set side [placed_pin_side [lindex $tables 0]]
    set table_ok [expr {($side eq "west" && [$box xMin] > $centre) || ($side eq "east" && [$box xMax] < $centre)}]
  }
  result macro_arrangement $table_ok "conflict table pins face the core's interior"
}
if {$level eq "egu_update"} {
  set sides {}
  foreach inst $macros {
    lappend sides [placed_pin_side $inst]
  }
  result macro_arrangement [expr {[lsort $sides] eq {east west}}] "staging macros as a mirrored pair: $sides"
}

# Pin edges, corner groups and order
proc pin_place {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMax] == [$die yMax]} {
    return [list north $x]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south $x]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east $y]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west $y]
  }
  return [list none 0]
}

# Check that ports lie on one edge within a span, in rising order
proc check_pin_group {name ports edge from to} {
  set wrong {}
  set previous -1e9
  set ordered 1
  foreach port $ports {
    lassign [pin_place $port] side along
    if {$side ne $edge || $along < $from || $along > $to} {
      lappend wrong "$port ($side [format %.2f $along])"
    }
    if {$along < $previous} {
      set ordered 0
    }
    set previous $along
  }
  result pin_sides [expr {[llength $ports] > 0 && [llength $wrong] == 0}] \
    [format "%s: %d pins on the %s edge from %.1f to %.1f um; misplaced %s" $name [llength $ports] $edge $from $to \
      [lrange $wrong 0 3]]
  result pin_order $ordered "$name in rising order, bits ascending"
}

set all_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all_ports [$bterm getName]
  }
}
switch $level {
  egu_bank {
    set north [ordered_ports $PINS_NORTH]
    set east [ordered_ports $PINS_EAST]
    check_pin_group "bank north group" $north north [expr {$die_width / 2}] $die_width
    check_pin_group "bank east group" $east east [expr {$die_height / 2}] $die_height
    set placed [concat $north $east]
  }
  egu_update {
    set north [ordered_ports $PINS_NORTH]
    set west [ordered_ports $PINS_WEST]
    check_pin_group "AXI" $north north 0 $die_width
    check_pin_group "hub ports" $west west 0 $die_height
    set non_axi [lsearch -all -inline -not -glob $north axi_*]
    set stray_axi [lsearch -all -inline -glob $west axi_*]
    result pin_sides [expr {[llength $non_axi] == 0 && [llength $stray_axi] == 0}] \
      "only AXI ports on the north edge, every hub port on the west edge"
    set stream [open $flow_dir/settings/nereid_egu.tcl]
    regexp {set PINS_AXI \{([^\}]*)\}} [read $stream] -> top_axi
    close $stream
    set top_order [lsearch -all -inline -exact -not [lmap bus $top_axi {expr {$bus in $PINS_NORTH ? $bus : ""}}] ""]
    result pin_order [expr {$top_order eq [string trim [regsub -all {\s+} $PINS_NORTH " "]]}] \
      "AXI buses in the top's order"
    set placed [concat $north $west]
  }
  nereid_egu {
    set bank0 [$block findInst u_bank0]
    set update [$block findInst u_update]
    set bank0_right [microns [[$bank0 getBBox] xMax]]
    set update_left [microns [[$update getBBox] xMin]]
    set ring [ordered_ports [concat $PINS_RING $PINS_CLOCK]]
    set link [ordered_ports $PINS_LINK]
    set axi [ordered_ports $PINS_AXI]
    set west [ordered_ports $PINS_WEST]
    check_pin_group "ring group, clk and rst_n" $ring north 0 $bank0_right
    check_pin_group "gradient link" $link north $bank0_right $update_left
    check_pin_group "AXI" $axi north $update_left $die_width
    check_pin_group "scan" $west west 0 $die_height
    set placed [concat $ring $link $axi $west]
    set wanted {ring_in* ring_out* ring_clk ring_rst_n clk rst_n grad_* axi_*}
    set groups_ok 1
    foreach pattern $wanted {
      if {[llength [lsearch -all -glob $placed $pattern]] != [llength [lsearch -all -glob $all_ports $pattern]]} {
        set groups_ok 0
      }
    }
    result pin_sides $groups_ok "every ring, clock, link and AXI port on the north edge"
  }
}
set unplaced [lsort [lmap port $all_ports {expr {$port in $placed ? [continue] : $port}}]]
result pin_sides [expr {[llength $unplaced] == 0}] "ports outside the pin groups: [lrange $unplaced 0 5]"

# Top tiles, channels and routing blockages over the partitions
if {$level eq "nereid_egu"} {
  set aspect [expr {$die_width / $die_height}]
  result outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "die %.1f x %.1f um, %.2f:1" $die_width $die_height $aspect]
  set tiles_ok 1
  foreach {name orient row column} $TILES {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
      set tiles_ok 0
    }
  }
  result tiles $tiles_ok "tiles and orientations as planned"
  set boxes {}
  foreach {name orient row column} $TILES {
    dict set boxes $name [box_microns [[$block findInst $name] getBBox]]
  }
  set gaps {}
  foreach {west east} {u_bank1 u_bank2 u_bank2 u_bank3 u_bank0 u_update} {
    lappend gaps [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
  }
  set vertical [expr {[lindex [dict get $boxes u_bank0] 1] - [lindex [dict get $boxes u_bank1] 3]}]
  set strip [expr {$die_height - max([lindex [dict get $boxes u_bank0] 3], [lindex [dict get $boxes u_update] 3])}]
  result channels [expr {[lindex $gaps 0] <= $most_channel && [lindex $gaps 1] <= $most_channel && $vertical <= $most_channel}] \
    [format "channels %.3f, %.3f and %.3f um, at most %.0f" [lindex $gaps 0] [lindex $gaps 1] $vertical $most_channel]
  result channels [expr {abs($strip - $north_strip) < 0.3}] [format "north strip %.3f um" $strip]

  set missing {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach layer_name $partition_blocked_layers {
      set found 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] eq $layer_name \
            && [$shape xMin] - [$box xMin] <= [dbu 1.0] && [$box xMax] - [$shape xMax] <= [dbu 1.0] \
            && [$shape yMin] - [$box yMin] <= [dbu 1.0] && [$box yMax] - [$shape yMax] <= [dbu 1.0]} {
          set found 1
        }
      }
      if {!$found} {
        lappend missing "[$inst getName] $layer_name"
      }
    }
  }
  result routing_layers [expr {[llength $missing] == 0}] \
    "routing blockages on $partition_blocked_layers over every partition; missing [lrange $missing 0 4]"
}

# Follow each scan chain from its input port through the scan flops to its output port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {set input CLK}
      BUF* - INV* - CKINV* - HB* {set input A}
      default {return ""}
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Scan loads of a net through buffers and inverters (scan inputs of flops and partitions, and scan output ports)
proc scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    } elseif {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

# Pins that a net reaches through buffers and inverters
proc reached_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins {*}[reached_pins [$output getNet]]
        }
      }
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
# Spare flops stay out of the chains, and the spare check judges them
set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match $SPARE_PREFIX* [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}
result scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 2]"

set enable_net [[$block findBTerm scan_en] getNet]
set enabled [reached_pins $enable_net]
set missing_enable {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && "[$inst getName]/SE" ni $enabled} {
    lappend missing_enable [$inst getName]
  }
}
result scan_enable [expr {[llength $missing_enable] == 0}] \
  "scan_en reaches every scan flop's and clock gate's SE; missing [llength $missing_enable] [lrange $missing_enable 0 2]"

set visited [dict create]
set chains_by_clock [dict create]
set chain_faults {}
set partition_chains 0
foreach port [bus_ports scan_in] {
  set bit [lindex [regexp -inline {\d+} [lindex [split $port {[}] end]] 0]
  set net [[$block findBTerm $port] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "$port branches or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "bterm"} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [[$load getMTerm] getName]
      regsub {scan_in} $pin scan_out pin
      set net [[$inst findITerm $pin] getNet]
      incr partition_chains
      lappend clocks partition
      set last [$inst getName]
      continue
    }
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "$port loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    lappend clocks [clock_root [$inst findITerm CLK]]
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  set clocks [lsort -unique $clocks]
  if {$end ne "scan_out\[$bit\]"} {
    lappend chain_faults "$port ends at '$end'"
  }
  if {[llength $clocks] > 1} {
    lappend chain_faults "$port mixes clocks $clocks"
  }
  if {[string match *sync_stage1* $last]} {
    lappend chain_faults "$port ends on the synchronizer stage $last"
  }
  if {$clocks ne "partition" && $length > 0} {
    dict lappend chains_by_clock $clocks $length
  }
  puts [format "check: chain %-12s %-10s %6d flops, ends at %s" $port $clocks $length $last]
}
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
result scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "[dict size $visited] flops in chains, $unchained left out; [join [lrange $chain_faults 0 3] {; }]"
set counts_ok 1
foreach {clock count} [dict get $chains_per_clock $level] {
  if {![dict exists $chains_by_clock $clock] || [llength [dict get $chains_by_clock $clock]] != $count} {
    set counts_ok 0
  }
}
if {$level eq "nereid_egu"} {
  set counts_ok [expr {$counts_ok && [llength [bus_ports scan_in]] == $top_chain_ports && $partition_chains == 10}]
}
result scan_chains $counts_ok "chains per clock [dict get $chains_per_clock $level]: found $chains_by_clock, $partition_chains partition chains"

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
