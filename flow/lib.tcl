# Shared layout procedures

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Round up or down to a multiple of a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Name prefix of every spare cell, which the scan steps and the scan rules skip
set SPARE_PREFIX spare_

# Floorplan grid, whose x steps hold whole sites and M5 tracks and y steps whole rows and M4 tracks
set SITE_STEP_X 0.432
set SITE_STEP_Y 2.16

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Return the scan twin of a flop master, or an empty string for other cells
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Sum the cell area by kind, counting each flop as its scan twin
proc netlist_area {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  return [dict create cells $cells macros $macros]
}

# Instances of a master, in dictionary order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend result [lindex $pair 1]
  }
  return $result
}

proc fix_macros {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Estimate tap and end cap area for a core of the given size
proc tap_area_estimate {core_width core_height distance} {
  set tap [[ord::get_db] findMaster $::TAP_CELL_NAME]
  set rows [expr {$core_height / 0.27}]
  set per_row [expr {2.0 + 0.5 * $core_width / $distance}]
  return [expr {$rows * $per_row * [master_area $tap]}]
}

# Ports of a bus, or a scalar port, in ascending bit order
proc bus_ports {name} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

# Expand a list of bus names into ports, skipping buses that the level lacks
proc ordered_ports {buses} {
  set ports {}
  foreach bus $buses {
    lappend ports {*}[bus_ports $bus]
  }
  return $ports
}

# Place ports in order along one die edge between two offsets, on the layer's tracks
proc place_edge_pins {ports edge from to layer_name} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set length [expr {4 * $width}]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "north" || $edge eq "south"} {
    set origin [microns [lindex [$grid getGridPatternX 0] 0]]
    set pitch [microns [lindex [$grid getGridPatternX 0] 2]]
    set size [list $width $length]
  } else {
    set origin [microns [lindex [$grid getGridPatternY 0] 0]]
    set pitch [microns [lindex [$grid getGridPatternY 0] 2]]
    set size [list $length $width]
  }
  set step [expr {($to - $from) / $count}]
  if {abs($step) < 2 * $pitch} {
    error "[llength $ports] pins do not fit on the $edge edge between $from and $to um"
  }
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $along [expr {[microns [$die yMax]] - $length / 2}]]}
      south {set location [list $along [expr {[microns [$die yMin]] + $length / 2}]]}
      east {set location [list [expr {[microns [$die xMax]] - $length / 2}] $along]}
      west {set location [list [expr {[microns [$die xMin]] + $length / 2}] $along]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# Fail on any signal port that the floorplan left unplaced
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a place: [lrange $missing 0 9] ([llength $missing] in all)"
  }
}
