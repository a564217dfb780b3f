# Spare cell check

set level $::env(DESIGN_NAME)
set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib.tcl
source $flow_dir/settings/$level.tcl

set failures 0
proc result {rule passed detail} {
  if {$passed} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

# Read the technology, the cells, the macros and the routed design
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
puts "spares: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Group the spares by cluster, and the cluster's kinds by their cells
set clusters [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $SPARE_PREFIX* $name]} {
    continue
  }
  if {![regexp "^${SPARE_PREFIX}(\\d+)_(\[a-z0-9\]+)_(\\w+)\$" $name -> cluster kind copy]} {
    result naming 0 "$name does not follow ${SPARE_PREFIX}NN_KIND_N"
    continue
  }
  dict lappend clusters $cluster [list $kind [[$inst getMaster] getName]]
  lappend spares $inst
}
if {[dict size $clusters] == 0} {
  result clusters 0 "no spare cells with the prefix $SPARE_PREFIX"
  exit 1
}

# Count and mix of each cluster
set wanted [dict create tie {TIEHI TIELO}]
foreach {kind master count} $SPARE_CLUSTER {
  dict set wanted $kind [lrepeat $count $master]
}
set wrong {}
dict for {cluster cells} $clusters {
  set found [dict create]
  foreach cell $cells {
    lassign $cell kind master
    if {$kind eq "tie"} {
      set master [lindex [split $master x] 0]
    }
    dict lappend found $kind $master
  }
  dict for {kind masters} $wanted {
    set have [expr {[dict exists $found $kind] ? [lsort [dict get $found $kind]] : {}}]
    if {$have ne [lsort $masters]} {
      lappend wrong "cluster $cluster $kind: [llength $have] of [llength $masters]"
    }
  }
  dict for {kind masters} $found {
    if {![dict exists $wanted $kind]} {
      lappend wrong "cluster $cluster has an unplanned kind $kind"
    }
  }
}
set expected_clusters [expr {[info exists ::env(CHECK_CLUSTERS)] ? $::env(CHECK_CLUSTERS) : ""}]
result mix [expr {[llength $wrong] == 0}] \
  "[dict size $clusters] clusters, [llength $spares] cells, each with the planned mix; [join [lrange $wrong 0 3] {; }]"
if {$expected_clusters ne ""} {
  result clusters [expr {[dict size $clusters] == $expected_clusters}] \
    "[dict size $clusters] clusters, $expected_clusters placed by the flow"
}

# Inputs tied through a tie cell, outputs unloaded, and no spare on a clock or scan net
set floating {}
set untied {}
set loaded {}
set shared {}
foreach inst $spares {
  set kind [lindex [split [$inst getName] _] 2]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$inst getName]/[$mterm getName]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend floating $pin
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[[$other getInst] getMaster] getName]
        }
      }
      if {[llength $drivers] != 1 || ![regexp {^TIE(LO|HI)} [lindex $drivers 0]] || [llength [$net getBTerms]] > 0} {
        lappend untied $pin
      }
    } elseif {$net ne "NULL"} {
      set others 0
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          incr others
        }
      }
      if {$kind ne "tie" && ($others > 0 || [llength [$net getBTerms]] > 0)} {
        lappend loaded $pin
      }
    }
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {![string match $SPARE_PREFIX* [[$other getInst] getName]]} {
          lappend shared "$pin with [[$other getInst] getName]"
          break
        }
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend shared "$pin on a clock net"
      }
    }
  }
}
result inputs_tied [expr {[llength $floating] == 0 && [llength $untied] == 0}] \
  "[llength $floating] inputs floating [lrange $floating 0 3], [llength $untied] not on a tie cell alone [lrange $untied 0 3]"
result outputs_open [expr {[llength $loaded] == 0}] "[llength $loaded] outputs loaded [lrange $loaded 0 3]"
result apart [expr {[llength $shared] == 0}] \
  "no spare pin on a net of the logic, a scan chain or a clock tree; [llength $shared] found [lrange $shared 0 3]"

# Largest distance from the standard-cell area to the nearest spare of each kind, on a 1 um grid
# The area is the core less each macro or partition grown by its halo and the spares' edge margin.
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] left bottom right top
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set grow [expr {$MACRO_HALO + $SPARE_EDGE}]
    lappend keepouts [list [expr {[microns [$box xMin]] - $grow}] [expr {[microns [$box yMin]] - $grow}] \
      [expr {[microns [$box xMax]] + $grow}] [expr {[microns [$box yMax]] + $grow}]]
  }
}
set samples {}
for {set y [expr {$bottom + $SPARE_EDGE}]} {$y <= $top - $SPARE_EDGE} {set y [expr {$y + 1.0}]} {
  for {set x [expr {$left + $SPARE_EDGE}]} {$x <= $right - $SPARE_EDGE} {set x [expr {$x + 1.0}]} {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples $x $y
    }
  }
}
set places [dict create]
foreach inst $spares {
  set kind [lindex [split [$inst getName] _] 2]
  set box [$inst getBBox]
  dict lappend places $kind [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach kind [dict keys $wanted] {
  if {![dict exists $places $kind]} {
    result reach 0 "$kind: no spare of this kind"
    continue
  }
  set farthest 0.0
  set where ""
  foreach {x y} $samples {
    set nearest 1e30
    foreach place [dict get $places $kind] {
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set where [format "(%.1f, %.1f)" $x $y]
    }
  }
  result reach [expr {$farthest <= $SPARE_REACH}] \
    [format "%-6s farthest point %.1f um from a spare, at %s, reach %.1f um" $kind $farthest $where $SPARE_REACH]
}
puts "spares: [expr {[llength $samples]}] points of the standard-cell area sampled"

if {$failures > 0} {
  puts "spares: $failures failed"
  exit 1
}
puts "spares: all passed"
