# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin under the same name, so that registers keep their names
set replaced 0
foreach inst [$block getInsts] {
  if {[string match $SPARE_PREFIX* [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "[$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set twin_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
  odb::dbInst_destroy $inst
  $twin_inst rename $name
  foreach {pin net} $pins {
    [$twin_inst findITerm $pin] connect $net
  }
  [$twin_inst findITerm SE] connect $scan_enable
  incr replaced
}

# Tie every clock gate's test enable to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_enable} {
      if {[$se getNet] ne "NULL"} {
        $se disconnect
      }
      $se connect $scan_enable
      incr gates
    }
  }
}
puts "scan: $replaced flops replaced by scan flops, $gates clock gates joined to scan_en"
