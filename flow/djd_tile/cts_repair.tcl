# ============================================================================
# cts_repair.tcl        Port budgets on the built tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers once
# the tree exists, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TILE_SDC)

estimate_parasitics -placement
repair_timing_helper

# Hold repair passes over a driver whose setup slack is under the setup
# margin. A frame register that drives a chain port as well as the next
# scan flop was left 0.8 ps short of hold at the fast corner, so a second
# pass repairs hold with no setup margin. Its buffers drive only the loads
# that are early.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose
