# ------------------------------------------------------------------------------
# cts.tcl
# Timing repair once the clock tree is built
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/clock/leaf_places.tcl
source $::env(PROJECT_DIR)/flow/clock/balance.tcl
source $::env(PROJECT_DIR)/flow/clock/port_leaves.tcl
source $::env(PROJECT_DIR)/flow/clock/macro_clock.tcl
source $::env(PROJECT_DIR)/flow/scan/reorder.tcl
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now.
# ORFS has dropped SDC_FILE by this stage, so the path comes from FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper -setup

# Delay cells serve hold repair only
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_BUFFER_CELLS)

detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
