# ==============================================================================
# post_cts.tcl  timing repair against the built tree
# ==============================================================================
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before the repair. The flow has unset SDC_FILE by now.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
