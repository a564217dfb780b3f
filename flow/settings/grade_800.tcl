# Settings of the 800 MHz grade, over each level's own

# Timing repair at the top, in ps
# The partitions' cell delays are timed twice as slow, so that repair keeps the top inside the
# partitions' budgets and not only inside its own slack. At 70% late, as at 1.0 GHz, the routed top
# left ev_valid and axi_bready under 6 ps of their budgets (run 030).
# The wide setup margins keep the top's port paths clear in flat timing as well, whose mean clock
# arrival counts the partitions' later registers.
if {$::env(DESIGN_NAME) eq "nereid_egu"} {
  set BLOCK_OUTPUT_DERATE 2.0
  set SETUP_MARGIN 70
  set ROUTE_SETUP_MARGIN 50
}
