# Settings of the 800 MHz grade, over each level's own

# Timing repair at the top, in ps
# The partitions' cell delays are timed 70% late, about what their budgets leave an output over what
# their views give, so that repair keeps the top inside the budgets and not only inside its own slack.
# The wide setup margins keep the top's port paths clear in flat timing as well, whose mean clock
# arrival counts the partitions' later registers.
if {$::env(DESIGN_NAME) eq "nereid_egu"} {
  set BLOCK_OUTPUT_DERATE 1.7
  set SETUP_MARGIN 70
  set ROUTE_SETUP_MARGIN 50
}
