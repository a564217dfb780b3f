# Synthesis of one level

# Read the arguments: LEVEL OUT, then rtl=DIR, vt=LIST, stages=DIR, period=PS, or NAME=VALUE
# for a parameter of the level's top module
set level [lindex $argv 0]
set out [lindex $argv 1]
set rtl rtl
set vts {RVT LVT SLVT}
set stages ""
set period ""
set parameters {}
foreach word [lrange $argv 2 end] {
    set name [lindex [split $word =] 0]
    set value [join [lrange [split $word =] 1 end] =]
    switch -regexp -- $name {
        {^rtl$} { set rtl $value }
        {^vt$} { set vts [split $value ,] }
        {^stages$} { set stages $value }
        {^period$} { set period $value }
        {^[A-Z][A-Z0-9_]*$} { lappend parameters $name=$value }
        default { error "unknown option $word" }
    }
}
puts "synth: $level into $out, Vt [join $vts ,], parameters [join $parameters ,]"

# Pin the thread count, so that runs repeat exactly
set_thread_count 4

# Read all three thresholds at the slow corner
# Leakage prices SLVT above the others, so it goes only where time is short.
set platform /opt/orfs/flow/platforms/asap7
set tags {RVT R LVT L SLVT SL}
foreach vt $vts {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros, typical view only
set macros {
    egu_bank {fakeram7_256x34 fakeregfile_128x64}
    egu_update {fakeram_256x64}
    nereid_egu {}
}
foreach macro [dict get $macros $level] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
}
foreach macro [dict get $macros $level] {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar the platform's fractional-drive cells and every storage cell without a
# scan twin. DFFHQx4 has none, no scan flop has an asynchronous reset, and the
# only latches allowed are those inside the instantiated clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Keep the registers as written, each holding its source's value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the module borders for counts, and optimize across them
set_keep_hierarchy -all -across

# Build for a further 5% late derate on paths between registers, which costs
# the bank 0.2% of area and leaves placement room to lose against the estimate
set_layout_estimate -figures {derate 0.05}

# Read the level, with the partitions as black boxes at the top
set options [list -top $level -library_dir $rtl]
if {$level eq "nereid_egu"} {
    lappend options -blackbox egu_bank -blackbox egu_update
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options $rtl/egu_pkg.sv $rtl/$level.sv

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Stop unless they gave the grade's clock, since a failed SDC line here is only a warning
set clock_period [get_property [get_clocks clk] period]
if {$period ne "" && abs($clock_period - $period) > 0.01} {
    error "synth: the constraints give clk a period of $clock_period ps, not $period"
}
puts "synth: clk period $clock_period ps"

# Keep every instantiated clock gate, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build the netlist
if {$stages ne ""} {
    synthesize -stages $stages
} else {
    synthesize
}

# Write the reports
file mkdir $out/reports
report_results > $out/reports/results.rpt
report_results
report_cell_usage > $out/reports/cells_by_module.rpt
report_cell_usage -flat > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_checks -group_count 10 -format end > $out/reports/worst_ends.rpt
report_checks -group_count 10 > $out/reports/worst_paths.rpt
report_worst_slack > $out/reports/worst_slack.rpt
report_memories > $out/reports/memories.rpt
write_register_record $out/reports/registers.tsv

# Count cells by threshold voltage, and find storage cells without a scan twin
set total 0
set counts {}
set unscannable {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag]} {
        dict incr counts $tag
        incr total
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] && ![regexp {^(DFFHQNx[123]|ICGx2)_} $master]} {
        lappend unscannable "[get_full_name $cell] ($master)"
    }
}
if {[llength $unscannable]} {
    error "synth: [llength $unscannable] storage cells have no scan twin, such as [lindex $unscannable 0]"
}
set summary [open $out/reports/threshold.rpt w]
foreach tag [lsort [dict keys $counts]] {
    set line [format "%-4s %7d cells %5.1f%%" $tag [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $total}]]
    puts $summary $line
    puts "synth: $line"
}
close $summary

# Write the netlist, with module paths in every cell name
write_netlist -flat -paths $out/synth.v
puts "synth: wrote $out/synth.v"

# Count cells by instance, two levels deep
set cells {}
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+_ASAP7_75t_[A-Z]+|fake\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    set path [split $name .]
    dict incr cells [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {[llength $path] > 2} {
        regsub {\[[0-9]+\]$} [lindex $path 1] {[*]} inner
        dict incr cells "[lindex $path 0].$inner"
    }
}
close $netlist
set report [open $out/reports/cells_by_instance.rpt w]
foreach name [lsort [dict keys $cells]] {
    puts $report [format "%-40s %7d" $name [dict get $cells $name]]
}
close $report
