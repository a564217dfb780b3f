# Stage reports

# Sum areas of standard cells, taps and macros
proc area_summary {} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cells $cells taps $taps macros $macros count $count slvt $slvt core $core_area \
    utilization [expr {($cells + $taps + $macros) / $core_area}]]
}

proc write_area_report {stream} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set area [area_summary]
  puts $stream [format "die                %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  puts $stream [format "core               %.3f x %.3f um (%.1f um2)" [microns [$core dx]] [microns [$core dy]] [dict get $area core]]
  puts $stream [format "standard cells     %d, %.1f um2" [dict get $area count] [dict get $area cells]]
  puts $stream [format "slvt cells         %d (%.1f%%)" [dict get $area slvt] \
    [expr {100.0 * [dict get $area slvt] / max(1, [dict get $area count])}]]
  puts $stream [format "taps and end caps  %.1f um2" [dict get $area taps]]
  puts $stream [format "macros             %.1f um2" [dict get $area macros]]
  puts $stream [format "utilization        %.2f%%" [expr {100 * [dict get $area utilization]}]]
  puts $stream [format "outside macros     %.2f%%" [expr {100 * ([dict get $area cells] + [dict get $area taps]) \
    / ([dict get $area core] - [dict get $area macros])}]]
}

proc report_floorplan {path} {
  set stream [open $path w]
  write_area_report $stream
  puts $stream "\nmacros"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $stream [format "  %-30s %-20s %-3s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    }
  }
  close $stream
  puts [read [open $path]]
}

# Setup slack, negative slack total, utilization and the ten worst paths
proc report_timing_stage {stage} {
  set directory $::env(REPORTS_DIR)
  set stream [open $directory/${stage}_summary.rpt w]
  write_area_report $stream
  close $stream
  report_worst_slack -max -digits 1 >> $directory/${stage}_summary.rpt
  report_tns -max -digits 1 >> $directory/${stage}_summary.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 > $directory/${stage}_ends.rpt
  set stream [open $directory/${stage}_ends.rpt]
  set ends [lsearch -all -inline -regexp [split [read $stream] \n] {\((MET|VIOLATED)\)$}]
  close $stream
  file delete $directory/${stage}_ends.rpt
  set stream [open $directory/${stage}_summary.rpt a]
  puts $stream "\nten worst setup ends (required, arrival, slack in ps)"
  foreach line [lrange $ends 0 9] {
    puts $stream "  [string trim $line]"
  }
  close $stream
  puts [read [open $directory/${stage}_summary.rpt]]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $directory/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/${stage}_limits.rpt
}

# Report unconstrained ends, unclocked registers and unconnected supply pins, and stop on any.
# An end that only set_max_delay bounds counts as constrained, as it does at sign-off.
proc check_constraints_and_supplies {path} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $path.raw
  set stream [open $path.raw]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  file delete $path.raw
  set kept {}
  set section ""
  set items {}
  foreach line [concat $lines [list "Warning: end"]] {
    if {![string match "  *" $line]} {
      if {$section ne "" && [llength $items] > 0} {
        lappend kept $section {*}$items
      }
      set section $line
      set items {}
      continue
    }
    set name [string trim $line]

    # Leave the spares, whose clocks and inputs are tied, to the spare check
    if {[string match "$::SPARE_PREFIX*" $name]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $section]} {
      set pins [get_pins -quiet $name]
      if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
      }
      if {[llength $pins] > 0 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
        continue
      }
    }
    lappend items $line
  }
  set stream [open $path w]
  foreach line $kept {
    puts $stream $line
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts $stream "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  close $stream
  if {[file size $path] > 0} {
    puts [exec head -n 20 $path]
    error "constraint or supply faults, see $path"
  }
}

# Setup and hold at each corner, and the ten worst hold ends over all
proc report_hold_stage {stage} {
  set path $::env(REPORTS_DIR)/${stage}_summary.rpt
  report_worst_slack -min -digits 1 >> $path
  report_tns -min -digits 1 >> $path
  foreach scene [corner_names] {
    set stream [open $path a]
    puts $stream "\nworst checks at $scene"
    close $stream
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $path
  }
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_ends.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_paths.rpt
  puts [exec tail -n 40 $path]
}

proc corner_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# Skew, latency at each corner, and the SRAMs' clock arrival against the registers' mean
proc report_clock_stage {path} {
  set stream [open $path w]
  close $stream
  report_clock_skew -setup -digits 1 >> $path
  report_clock_skew -hold -digits 1 >> $path
  foreach scene [corner_names] {
    report_clock_latency -scenes $scene -digits 1 >> $path
  }
  set stream [open $path a]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
      continue
    }
    dict for {scene all_pins} [::clock_arrival::sinks $name] {
      set pins {}
      dict for {pin time} $all_pins {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          dict set pins $pin $time
        }
      }
      set times [dict values $pins]
      set mean [::clock_arrival::mean $pins]
      puts $stream [format "%s %s: %d registers, latency mean %.1f, least %.1f, most %.1f ps" $name $scene \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
          }
          set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {$pin eq ""} {
            continue
          }
          with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
          set head "($name ^) r "
          set at [string first $head $text]
          if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            puts $stream [format "  %-50s %.1f ps, %+.1f against the mean" [get_full_name $pin] \
              [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
          }
        }
      }
    }
  }
  close $stream
  puts [exec cat $path]
}

# Worst setup (max) or hold (min) slack over all corners, in ps, or at one corner
# The timer's own command, which this one replaces, stays as sta_worst_slack.
if {[info commands sta_worst_slack] eq ""} {
  rename worst_slack sta_worst_slack
}
proc worst_slack {side {scene ""}} {
  if {$scene ne ""} {
    return [sta_worst_slack -$side -scene $scene]
  }
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

# Count the violations in a router report
proc router_violations {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
  close $stream
  return $count
}
