# Netlist and parasitics read of one level

set level $::env(READ_LEVEL)
set view_dir $::env(READ_VIEW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set failures {}
puts "netlist read: $level from $view_dir"

# Read the slow corner's cells, the SRAMs' typical views and the partitions' views
set nldm $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x34 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $nldm/$macro.lib
}
if {[info exists ::env(READ_PARTITION_LIBS)]} {
  foreach liberty $::env(READ_PARTITION_LIBS) {
    read_liberty $liberty
  }
}

# Link the routed netlist
read_verilog $view_dir/$level.v
if {![link_design $level]} {
  puts "netlist read: FAIL link of $level"
  exit 1
}
set cells [get_cells *]
set nets [get_nets *]
set physical 0
set unbound {}
foreach cell $cells {
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
    incr physical
  } else {
    lappend unbound [get_name $cell]
  }
}
puts "netlist read: linked $level, [llength $cells] cell instances ($physical fillers and taps without ports), [llength $nets] nets, [llength [get_ports *]] ports"
foreach reference [lsort -unique [lmap cell $cells {get_property $cell ref_name}]] {
  if {![string match *_ASAP7_75t_* $reference]} {
    puts "netlist read: [llength [get_cells -filter "ref_name == $reference" *]] of $reference"
  }
}
if {[llength $unbound] > 0} {
  puts "netlist read: [llength $unbound] connected instances without a Liberty cell: [lrange $unbound 0 19]"
  lappend failures "connected instances without a Liberty cell"
}

# Annotate the parasitics
if {![read_spef $view_dir/$level.spef]} {
  puts "netlist read: FAIL SPEF of $level"
  exit 1
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts -nonewline $annotation

# Accept a driver without parasitics only where it has no net or its net has no load, which the
# extraction leaves out (an unused full adder's CON output has no net at all)
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "netlist read: FAIL unreadable annotation report"
  exit 1
}
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }

  # Take off the braces that the report puts round a name with escaped brackets
  set pin [get_pins -quiet [string trim $name "{}"]]
  set net [get_nets -quiet -of_objects $pin]
  if {$pin ne "" && $net in {"" NULL}} {
    incr unloaded
  } elseif {$pin ne "" && [llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "netlist read: $unannotated drivers without parasitics, $unloaded of them on nets without a load, $partial partly annotated"
if {$unloaded != $unannotated || $partial != 0} {
  puts "netlist read: drivers with loads and no parasitics: $loaded"
  lappend failures "drivers with loads lack parasitics"
}

# Read the functional constraints on the routed clock tree.
# The flag lets constraints that place port delays at the mean clock arrival measure it on the tree.
set ::clock_tree_built 1
read_sdc $view_dir/${level}_func.sdc
set_propagated_clock [all_clocks]
puts "netlist read: clocks [lmap clock [all_clocks] {get_name $clock}]"

# Report the worst setup path at the slow corner
report_checks -path_delay max -digits 1
set slack [worst_slack -max]
if {$slack > 1e20} {
  lappend failures "no setup path timed"
  puts "netlist read: worst setup slack none"
} else {
  puts [format "netlist read: worst setup slack %.1f %ss at SS" $slack [sta::unit_scale_abbreviation time]]
  if {$slack < 0} {
    lappend failures "negative setup slack"
  }
}

# Give the verdict
if {[llength $failures] > 0} {
  puts "netlist read: FAIL $level: [join $failures {; }]"
  exit 1
}
puts "netlist read: PASS $level"
