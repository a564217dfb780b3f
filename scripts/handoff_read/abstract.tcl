# Abstract read of one level at one corner

set level $::env(READ_LEVEL)
set corner $::env(READ_CORNER)
set view_dir $::env(READ_VIEW_DIR)
set out_dir $::env(READ_OUT_DIR)
set lef $view_dir/$level.lef
if {[info exists ::env(READ_LEF)] && $::env(READ_LEF) ne ""} {
  set lef $::env(READ_LEF)
}
set platform_dir $::env(PLATFORM_DIR)
set_thread_count 4
file mkdir $out_dir
set failures {}
puts "abstract read: $level at $corner from $lef"

# Read the technology, the cells and the level's abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef

# Find the macro and its pins
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $level]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  puts "abstract read: FAIL no LEF macro $level"
  exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_pins {}
set lef_supplies {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$terminal getName]
  } else {
    lappend lef_pins [$terminal getName]
  }
}
set origin [$master getOrigin]
puts [format "abstract read: LEF macro %s, %s, size %.3f x %.3f um, origin %.3f %.3f, %d pins and supplies %s" \
  [$master getName] [$master getType] [expr {[$master getWidth] / double($micron)}] \
  [expr {[$master getHeight] / double($micron)}] [expr {[lindex $origin 0] / double($micron)}] \
  [expr {[lindex $origin 1] / double($micron)}] [llength $lef_pins] [join $lef_supplies ,]]

# Count pin shapes that reach outside the outline
set width [$master getWidth]
set height [$master getHeight]
set outside {}
foreach terminal [$master getMTerms] {
  foreach mpin [$terminal getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        dict incr outside [$terminal getName]
      }
    }
  }
}
puts [string trim "abstract read: pin shapes outside the outline: [tcl::mathop::+ 0 {*}[dict values $outside]] [dict keys $outside]"]
if {[dict size $outside] > 0} {
  lappend failures "pin shapes outside the outline"
}

# Read the cells of the corner first, so that times are in their unit, then the level's view
set nldm $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set liberty $view_dir/${level}_$corner.lib
read_liberty $liberty

# Report the Liberty's time unit, since clocks are given in the session's unit taken from the cells
set stream [open $liberty]
set text [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"([^"]+)"} $text -> unit]} {
  puts "abstract read: FAIL no time unit in $liberty"
  exit 1
}
set scale [sta::unit_scale time]
puts "abstract read: Liberty time unit $unit, session unit [sta::unit_scale_abbreviation time]s"

# Count the cell's pins and timing arcs
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} {
  puts "abstract read: FAIL no Liberty cell $level in $liberty"
  exit 1
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    lappend lib_pins [get_name $pin]
  }
}
set arc_sets [$cell timing_arc_sets]
set arcs 0
foreach arc_set $arc_sets {
  incr arcs [llength [$arc_set timing_arcs]]
}
puts [format "abstract read: Liberty cell %s, area %.3f um2, %d pins, %d timing groups, %d timing arcs" \
  [get_name $cell] [get_property $cell area] [llength $lib_pins] [llength $arc_sets] $arcs]

# Compare pin names both ways
set lef_only [lsort -dictionary [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]]
set lib_only [lsort -dictionary [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]]
puts [string trim "abstract read: pins in the LEF only: [llength $lef_only] [join $lef_only { }]"]
puts [string trim "abstract read: pins in the Liberty only: [llength $lib_only] [join $lib_only { }]"]
if {[llength $lef_only] + [llength $lib_only] > 0} {
  lappend failures "pins differ between LEF and Liberty"
}

# Write a wrapper with every pin of the cell on a port of the same name and width
set ports {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set indices {}
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  set direction [dict get {input input output output bidirect inout} [get_property $port direction]]
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .${name}(${name})"
}
$iterator finish
set wrapper $out_dir/${level}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${level}_wrapper ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $level u_$level ("
puts $stream [join $connections ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream

# Link the wrapper
read_verilog $wrapper
if {[catch {link_design ${level}_wrapper} message]} {
  puts "abstract read: FAIL link of ${level}_wrapper: $message"
  exit 1
}
set instance [get_cells u_$level]
puts "abstract read: linked ${level}_wrapper, [llength [get_ports *]] ports, u_$level of [get_property $instance ref_name]"

# Make the clocks the level has, in the session's unit
set periods [list clk [expr {$::env(READ_CLOCK_PERIOD_PS) * 1e-12}] ring_clk 5000e-12]
set clocks {}
foreach {clock period} $periods {
  if {[get_ports -quiet $clock] ne ""} {
    create_clock -name $clock -period [expr {$period / $scale}] [get_ports $clock]
    lappend clocks $clock
  }
}
if {[llength $clocks] > 1} {
  set groups {}
  foreach clock $clocks {
    lappend groups -group $clock
  }
  set_clock_groups -asynchronous {*}$groups
}
puts "abstract read: clocks $clocks"

# Time every data port against the clock its Liberty arcs refer to, with no outside delay
set port_clock {}
foreach arc_set $arc_sets {
  set from [$arc_set from]
  if {$from ne "NULL" && [get_name $from] in $clocks} {
    dict set port_clock [get_name [$arc_set to]] [get_name $from]
  }
}
set timed 0
set unclocked {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $clocks} {
    continue
  }
  if {![dict exists $port_clock $name]} {
    lappend unclocked $name
    continue
  }
  set clock [dict get $port_clock $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  incr timed
}
puts "abstract read: $timed ports timed, without arcs: [llength $unclocked] [join [lsort -dictionary $unclocked] { }]"

# Report the wrapper's worst paths
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  if {$slack > 1e20} {
    lappend failures "no $check path timed"
    puts "abstract read: worst $check slack none"
  } else {
    puts [format "abstract read: worst %s slack %.1f %s" $check $slack [sta::unit_scale_abbreviation time]s]
  }
}

# Give the verdict
if {[llength $failures] > 0} {
  puts "abstract read: FAIL $level $corner: [join $failures {; }]"
  exit 1
}
puts "abstract read: PASS $level $corner"
