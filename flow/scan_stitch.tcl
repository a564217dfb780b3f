# Scan chain stitching

set block [ord::get_db_block]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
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

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[string map {/ _ \\ {} [ _ ] _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Remove cells that only drove a net without loads, such as the tie and buffer behind a scan output
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove only [$net getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

# A flop that may end a chain: no synchronizer's first stage, and few loads on its output
proc fits_chain_end {inst} {
  if {[string match *sync_stage1* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] - 1 <= $::SCAN_END_FANOUT}]
}

# Drive a scan output port from a chain's last net in place of its tie
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old
  }
  $bterm connect $net
}

# Join a partition's scan input pin to a port net, dropping any tie on it
proc join_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_drivers $old
  }
  $iterm connect $net
}

proc bus_index {port} {
  regexp {\[(\d+)\]$} $port -> index
  return $index
}

# Collect the scan flops of each clock with their places
set flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $SCAN_CHAINS $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock', which has no chains"
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set falling [string match SDFL* $master_name]
  dict lappend flops $clock [list $inst $x $y $falling]
}

# Partition pins that are already joined to scan ports keep them
set used_inputs {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin]} {
      continue
    }
    set port ""
    if {[$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
          set port [$bterm getName]
        }
      }
    }
    if {$port ne ""} {
      lappend used_inputs [bus_index $port]
    }
    lappend partition_pins [list $inst [bus_index $pin] $port]
  }
}
set free_bits {}
foreach port [bus_ports scan_in] {
  if {[bus_index $port] ni $used_inputs} {
    lappend free_bits [bus_index $port]
  }
}

# Order each clock's flops along a serpentine of horizontal bands and cut it into chains.
# Falling-edge flops go first, so that no chain passes from a rising to a falling edge.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-40s %s" chain clock flops first last]
foreach {clock bits} $SCAN_CHAINS {
  set chain_count [llength $bits]
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set keyed {}
  foreach flop [dict get $flops $clock] {
    lassign $flop inst x y falling
    set band [expr {int($y / $SCAN_BAND)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {1 - $falling}] $band $along $inst]
  }
  set order [lsort -real -index 2 $keyed]
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]
  set total [llength $order]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members {}
    foreach item [lrange $order $first $last] {
      lappend members [lindex $item 3]
    }

    # A chain must not end on a synchronizer's first stage, nor on a flop with a wide fanout such
    # as a reset register, whose buffer tree would put the scan output far from the flop. Move the
    # nearest other flop to the end.
    if {![fits_chain_end [lindex $members end]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {[fits_chain_end [lindex $members $index]]} {
          set moved [lindex $members $index]
          set members [linsert [lreplace $members $index $index] end $moved]
          break
        }
      }
    }

    set bit [lindex $bits $chain]
    if {$bit ni $free_bits} {
      error "scan_in\[$bit\] for a $clock chain is taken by a partition"
    }
    set free_bits [lsearch -all -inline -not -exact $free_bits $bit]
    set previous [port_net scan_in\[$bit\]]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [net_of [$inst findITerm QN]]
    }
    drive_port scan_out\[$bit\] $previous
    puts $report [format "%-6s %-10s %6d  %-40s %s" $bit $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

# Bring each partition chain to a separate port pair
foreach entry $partition_pins {
  lassign $entry inst pin_bit port
  if {$port eq ""} {
    set bit [lindex $free_bits 0]
    set free_bits [lrange $free_bits 1 end]
    join_input [$inst findITerm scan_in\[$pin_bit\]] [port_net scan_in\[$bit\]]
  } else {
    set bit [bus_index $port]
  }
  drive_port scan_out\[$bit\] [net_of [$inst findITerm scan_out\[$pin_bit\]]]
  puts $report [format "%-6s %-10s %6s  %-40s %s" $bit partition - [$inst getName]/scan_in\[$pin_bit\] \
    [$inst getName]/scan_out\[$pin_bit\]]
}
if {[llength $free_bits] > 0} {
  error "scan ports without a chain: [lmap bit $free_bits {format scan_in\[%d\] $bit}]"
}
close $report
puts [read [open $::env(REPORTS_DIR)/scan_chains.rpt]]
