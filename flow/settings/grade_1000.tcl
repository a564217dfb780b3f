# Settings of the 1.0 GHz grade, over each level's own

# Timing repair at the top, in ps
# The partitions' outputs are timed 50% late, about what their budgets leave them over what their
# views give. The hold margin is halved, because hold buffers on the straight AXI R and B handshakes
# cost their budgets at the slow corner.
if {$::env(DESIGN_NAME) eq "nereid_egu"} {
  set BLOCK_OUTPUT_DERATE 1.7
  set SETUP_MARGIN 40
  set ROUTE_SETUP_MARGIN 20
  set HOLD_MARGIN 10
}
