# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]

# Sum the placed standard cells' area, taps left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Find the standard-cell area, the core less each macro or partition and its halo
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $MACRO_HALO}] [expr {[microns [$box yMin]] - $MACRO_HALO}] \
      [expr {[microns [$box xMax]] + $MACRO_HALO}] [expr {[microns [$box yMax]] + $MACRO_HALO}]]
  }
}

proc free_point {x y} {
  lassign $::core_box left bottom right top
  if {$x < $left + $::SPARE_EDGE || $x > $right - $::SPARE_EDGE || $y < $bottom + $::SPARE_EDGE || $y > $top - $::SPARE_EDGE} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::SPARE_EDGE && $x < $x1 + $::SPARE_EDGE && $y > $y0 - $::SPARE_EDGE && $y < $y1 + $::SPARE_EDGE} {
      return 0
    }
  }
  return 1
}

# Sample the standard-cell area on a grid
lassign $core_box left bottom right top
set samples {}
for {set y [expr {$bottom + $SPARE_GRID / 2}]} {$y < $top} {set y [expr {$y + $SPARE_GRID}]} {
  for {set x [expr {$left + $SPARE_GRID / 2}]} {$x < $right} {set x [expr {$x + $SPARE_GRID}]} {
    if {[free_point $x $y]} {
      lappend samples $x $y
    }
  }
}

# Nearest sample to a point
proc nearest_sample {x y} {
  set best ""
  set best_distance 1e30
  foreach {sample_x sample_y} $::samples {
    set distance [expr {abs($sample_x - $x) + abs($sample_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $sample_x $sample_y]
      set best_distance $distance
    }
  }
  return $best
}

# Distance from every sample to its nearest point, and the farthest sample
proc cover {points} {
  set distances {}
  set farthest -1
  set farthest_index 0
  set index 0
  foreach {x y} $::samples {
    set nearest 1e30
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_index $index
    }
    incr index
  }
  return [list $farthest $farthest_index]
}

# Place cluster points until every sample lies within the cover distance, the cells' reach less their
# spread around the point. Each new point goes to the farthest sample, and every point then moves to the
# centre of the samples nearest it, which is where a point covers them best in Manhattan distance.
set cover_distance [expr {$SPARE_REACH - $SPARE_SPREAD}]
set points [list [nearest_sample [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]]
while 1 {
  lassign [cover $points] farthest farthest_index
  if {$farthest <= $cover_distance} {
    break
  }
  lappend points [lrange $samples [expr {2 * $farthest_index}] [expr {2 * $farthest_index + 1}]]
  for {set pass 0} {$pass < $SPARE_PASSES} {incr pass} {
    set bounds [lrepeat [llength $points] {1e30 -1e30 1e30 -1e30}]
    foreach {x y} $samples {
      set nearest 1e30
      set owner 0
      set index 0
      foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $nearest} {
          set nearest $distance
          set owner $index
        }
        incr index
      }
      lassign [lindex $bounds $owner] u_low u_high v_low v_high
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      lset bounds $owner [list [expr {min($u_low, $u)}] [expr {max($u_high, $u)}] [expr {min($v_low, $v)}] [expr {max($v_high, $v)}]]
    }
    set moved {}
    foreach point $points box $bounds {
      lassign $box u_low u_high v_low v_high
      if {$u_low > $u_high} {
        lappend moved $point
        continue
      }
      set u [expr {($u_low + $u_high) / 2}]
      set v [expr {($v_low + $v_high) / 2}]
      lappend moved [nearest_sample [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
    }
    set points $moved
  }
}

# Create each cluster's cells at its point, inputs tied through the cluster's own tie cells
# Logic spares are kept from repair. The flops stay free, because a dont_touch flop stops the tree builder.
set created 0
set area 0.0
set index 0
foreach point $points {
  lassign $point x y
  set cluster [format "%s%02d" $SPARE_PREFIX $index]
  set ties {}
  foreach {kind master_name} [list low $SPARE_TIE_LOW high $SPARE_TIE_HIGH] {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_tie_$kind]
    # Name the net apart from its tie cell, because parasitics name a net's nodes net:N and a cell's pins cell:P
    set net [odb::dbNet_create $block ${cluster}_tied_$kind]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties $tie
    dict set tie_nets $kind $net
  }
  set cells $ties
  foreach {kind master_name count} $SPARE_CLUSTER {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the libraries"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $tie_nets low]
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set area [expr {$area + [master_area [$inst getMaster]]}]
    incr created
    if {![string match DFF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [dict values $tie_nets] {
    set_dont_touch [get_nets [$net getName]]
  }
  incr index
}
puts [format "spare: %d clusters of %d cells" $index [expr {$created / max(1, $index)}]]
puts [format "spare: %.1f um2 of spares over %.1f um2 of placed cells (%.2f%%)" $area $cell_area [expr {100 * $area / $cell_area}]]

# Report the farthest sample from a cluster's point
lassign [cover $points] farthest
puts [format "spare: every sample within %.1f um of a cluster's point, cover %.1f um, reach %.1f um" \
  $farthest $cover_distance $SPARE_REACH]
