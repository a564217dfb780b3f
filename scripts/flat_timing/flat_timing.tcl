# Flat timing across the partitions

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set checks $::env(FLAT_CHECKS)
set run_dir $::env(FLAT_RUN_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(FLAT_THREADS)
file mkdir $run_dir
puts "flat timing: $corner corner, $mode mode, checks: $checks"

# Read the corner's cell views and the SRAMs' typical views
set nldm $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x34 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $nldm/$macro.lib
}

# Link the top's routed netlist with each partition's, which replace the abstracts
read_verilog $::env(FLAT_TOP_NETLIST)
foreach netlist $::env(FLAT_PARTITION_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)
puts "flat timing: linked [llength [get_cells -hierarchical *]] instances"

# Annotate the top's parasitics, then those of each partition copy
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_PARTITION_SPEFS) {
  read_spef -path $instance $spef
  puts "flat timing: parasitics of $instance from $spef"
}

# List drivers without parasitics, where only unloaded adder carry outputs are expected
report_parasitic_annotation

# Read the mode's constraints with the clock tree in place, with the clock period changed on request
set sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_CLOCK_PERIOD)] && $::env(FLAT_CLOCK_PERIOD) ne ""} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set count [regsub {create_clock -name clk -period \S+} $text "create_clock -name clk -period $::env(FLAT_CLOCK_PERIOD)" text]
  if {$count != 1} {
    error "no clk definition in $sdc"
  }
  set sdc $run_dir/[file tail $sdc]
  set stream [open $sdc w]
  puts -nonewline $stream $text
  close $stream
  puts "flat timing: clk period set to $::env(FLAT_CLOCK_PERIOD) ps"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the SRAMs by 10% each way, since their only timing view is typical
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
puts "flat timing: [llength $macros] SRAMs derated by 10%"

# Report worst slack, total negative slack and failing ends of each check
set summary [open $run_dir/summary.txt w]
set paths $run_dir/paths.rpt
close [open $paths w]
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set worst [format %.1f [worst_slack -$delay]]
  set total [format %.1f [total_negative_slack -$delay]]
  set failing [sta::endpoint_violation_count $delay]
  puts $summary "$corner $mode $check worst $worst tns $total failing $failing"
  puts "flat timing: $corner $mode $check worst slack $worst ps, total negative $total ps, $failing failing ends"
  report_checks -path_delay $delay -group_path_count 10 -format end -digits 1 >> $paths
  report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
}

# Report the worst path across each partition boundary
foreach instance $::env(FLAT_INSTANCES) {
  set pins [get_pins $instance/*]
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set path [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] 0]
    if {$path eq ""} {
      puts $summary "$corner $mode $check boundary $instance none"
      continue
    }
    set slack [format %.1f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $summary "$corner $mode $check boundary $instance $slack $start $end"
    puts "flat timing: $corner $mode $check across $instance worst $slack ps, $start to $end"
    report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 1 >> $paths
  }
}
close $summary
