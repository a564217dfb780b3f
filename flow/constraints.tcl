# Constraints and wire values after the clock tree

# Read the SDC again with the tree in place, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl

# Estimate clock wires on M5, where the tree runs, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Free the scan enable, which the SDC holds at 0, so that repair also sees the shift paths for hold.
# With no input delay on scan_en, its paths stay untimed.
unset_case_analysis [get_ports scan_en]

# Time the partitions' outputs later where the settings ask for it, so that repair holds the top to the
# partitions' budgets and not only to their views, which are faster than the budgets allow
if {[info exists BLOCK_OUTPUT_DERATE]} {
  set_timing_derate -late -cell_delay $BLOCK_OUTPUT_DERATE [get_cells -filter "ref_name =~ egu_*"]
}
