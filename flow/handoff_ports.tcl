# Reference arrivals, the top's pin order and its timing at the partitions' pins

# Record each clock's arrival at the budgets' reference register, which the partitions' budgets count from
set stream [open $out/${name}_reference_$mode.csv w]
puts $stream "clock,reference_pin,arrival_ps"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set reference [at_mean_arrival $clock_name]
  if {[llength $reference] != 4} {
    error "handoff: no reference register for $clock_name"
  }
  set pin [lindex $reference end]
  puts $stream [format "%s,%s,%.1f" $clock_name [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $stream
puts "handoff: $name reference arrivals in $out/${name}_reference_$mode.csv"

# Record the setup slack at every port, the room that a partition leaves inside its budgets
# The slack stays empty where no path is timed.
set stream [open $out/${name}_port_slack_$mode.csv w]
puts $stream "port,direction,slack_ps"
foreach port [get_ports *] {
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack ""
  } else {
    set slack [format %.1f $slack]
  }
  puts $stream "[get_full_name $port],[get_property $port direction],$slack"
}
close $stream
if {$name eq "nereid_egu" && $mode eq "func"} {

  # Write the top's pins, each edge in order (north and south west to east, west and east south to north)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= [$die yMax]} {
          set side north
          set position [microns [expr {$x - [$die xMin]}]]
        } elseif {[$box yMin] <= [$die yMin]} {
          set side south
          set position [microns [expr {$x - [$die xMin]}]]
        } elseif {[$box xMin] <= [$die xMin]} {
          set side west
          set position [microns [expr {$y - [$die yMin]}]]
        } elseif {[$box xMax] >= [$die xMax]} {
          set side east
          set position [microns [expr {$y - [$die yMin]}]]
        } else {
          error "handoff: pin [$bterm getName] is not on the die's edge"
        }
        lappend rows [list [$bterm getName] $side [[$box getTechLayer] getName] $position [string tolower [$bterm getIoType]]]
      }
    }
  }
  set stream [open $out/${name}_pins.csv w]
  puts $stream "pin,side,layer,position_um,direction"
  foreach side {north west south east} {
    foreach row [lsort -real -index 3 [lsearch -all -inline -index 1 $rows $side]] {
      lassign $row pin side layer position direction
      puts $stream [format "%s,%s,%s,%.3f,%s" $pin $side $layer $position $direction]
    }
  }
  close $stream
  puts "handoff: [llength $rows] pins of $name in $out/${name}_pins.csv"
}
if {$name eq "nereid_egu"} {

  # Record the top's data arrival and required time at each partition pin, against the clock's arrival
  # at the partition's clock pin
  set stream [open $out/${name}_partition_pins_$mode.csv w]
  puts $stream "instance,master,pin,direction,clock_pin_arrival_ps,arrival_ps,required_ps"
  foreach inst [get_cells -filter "is_hierarchical == false"] {
    set master [get_property $inst ref_name]
    if {$master ni {egu_bank egu_update}} {
      continue
    }
    set instance [get_full_name $inst]
    set clock_arrival [get_property [get_pins $instance/clk] arrival_max_rise]
    foreach pin [get_pins -of_objects $inst] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "clk" || [get_property $pin direction] ni {input output}} {
        continue
      }
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      set slack [get_property $pin slack_max]
      set arrival ""
      set required ""

      # Leave a figure empty where the pin is held constant or the view has no check or arc behind it
      if {[string is double -strict $rise] && [string is double -strict $fall] && max($rise, $fall) > -1e6} {
        set arrival [format %.1f [expr {max($rise, $fall)}]]
        if {[string is double -strict $slack] && $slack < 1e6} {
          set required [format %.1f [expr {$arrival + $slack}]]
        }
      }
      puts $stream [format "%s,%s,%s,%s,%.1f,%s,%s" $instance $master $pin_name [get_property $pin direction] \
        $clock_arrival $arrival $required]
    }
  }
  close $stream
  puts "handoff: partition pin timing in $out/${name}_partition_pins_$mode.csv"
}
