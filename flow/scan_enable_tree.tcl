# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]

# Return the input pins that a net and the buffers and inverters behind it reach, and those cells.
# Repair may have driven a branch through an inverter pair, so every load must sit behind an even count.
proc buffered_loads {net} {
  set loads {}
  set cells {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set inverter [regexp {^(CK)?INV} $master]
      if {[string match BUF* $master] || $inverter} {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ $inverter}]
      } elseif {$inverted} {
        error "[$inst getName] takes scan_en inverted, which the tree builder does not expect"
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $cells]
}

# Split points {x y item} at the median of their longer side until each group has at most limit items
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place one buffer at a point and give it an output net
proc tree_buffer {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  return $inst
}

# Take out the buffers that earlier repair put on scan_en and collect its loads
set root_net [[$block findBTerm scan_en] getNet]
lassign [buffered_loads $root_net] loads old_buffers
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $loads {
  $iterm disconnect
}

# Group the loads by location and drive each group from a leaf buffer at its centre
set points {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend points [list [microns $x] [microns $y] $iterm]
}
set leaf_master [$db findMaster $SCAN_ENABLE_LEAF_BUFFER]
set branch_master [$db findMaster $SCAN_ENABLE_BRANCH_BUFFER]
set level 0
set index 0
set drivers {}
foreach group [split_groups $points $SCAN_ENABLE_LEAF_FANOUT] {
  set inst [tree_buffer $leaf_master scan_enable_tree_${level}_$index [centroid $group]]
  set net [[$inst findITerm Y] getNet]
  foreach point $group {
    [lindex $point 2] connect $net
  }
  lappend drivers [concat [centroid $group] [list $inst]]
  incr index
}
set leaf_count $index

# Join the buffers level by level until one root remains, which the port drives
while {[llength $drivers] > 1} {
  incr level
  set index 0
  set next {}
  foreach group [split_groups $drivers $SCAN_ENABLE_BRANCH_FANOUT] {
    set inst [tree_buffer $branch_master scan_enable_tree_${level}_$index [centroid $group]]
    set net [[$inst findITerm Y] getNet]
    foreach point $group {
      [[lindex $point 2] findITerm A] connect $net
    }
    lappend next [concat [centroid $group] [list $inst]]
    incr index
  }
  set drivers $next
}
set root [lindex $drivers 0 2]
[$root findITerm A] connect $root_net

# Move the root to the port, so that the port's wire stays short
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [$port_box yMin]

# Keep the tree's buffers through later repair. Its nets stay free, so that repair can put repeaters
# on the long branches of a large die.
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan: scan_en drives [llength $loads] pins through $leaf_count leaf buffers in [expr {$level + 1}] levels,\
  [llength $old_buffers] earlier buffers removed"
