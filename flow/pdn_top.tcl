# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M7 straps in VSS and VDD pairs, one pair straddling the centre of every partition.
# The drop analysis feeds each of a partition's M6 pins at the pin's midpoint, so a pair there
# shortens the M6 run that carries a whole pin's current. The south row's centres stand one tile
# pitch apart, which holds ten strap pitches.
set block [ord::get_db_block]
proc tile_centre_x {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch [expr {([tile_centre_x u_bank2] - [tile_centre_x u_bank1]) / 10.0}]
set m7_first [expr {[tile_centre_x u_bank1] - ($m7_width + $m7_spacing) / 2}]
set m7_offset [expr {$m7_first - floor($m7_first / $m7_pitch) * $m7_pitch}]
puts [format "top: M7 strap pairs every %.3f um from %.3f um" $m7_pitch $m7_offset]

# Lay rails and M5 and M6 straps for the top's cells, the M7 pairs over the whole die,
# and an M8 and M9 mesh of the widest straps at the deck's spacing for wide metal, which the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 7.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts between M6 and M7 and between M8 and M9, whose default arrays break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 supply pins to the M7 straps above it
define_pdn_grid -name partitions -voltage_domains CORE -macro -default -halo $PARTITION_HALO
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Trim the supply straps and their pins to the die. The grid ends the M9 straps half a rail width past the
# north and south edges, where they would overlap the neighbouring block and stand outside the abstract.
set die [$block getDieArea]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$die contains [$box getBox]]} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
        [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
        [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    if {[$die contains [$bpin getBBox]]} {
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    foreach box [$bpin getBoxes] {
      odb::dbBox_create $pin [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
        [expr {max([$box yMin], [$die yMin])}] \
        [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
    }
    $pin setPlacementStatus [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
  }
}
puts "top: $trimmed supply straps trimmed to the die"
