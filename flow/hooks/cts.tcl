# ------------------------------------------------------------------------------
# cts.tcl
# Timing repair once the clock tree is built
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/clock/timer_check.tcl
source $::env(PROJECT_DIR)/flow/clock/root_buffer.tcl
source $::env(PROJECT_DIR)/flow/clock/leaf_places.tcl
source $::env(PROJECT_DIR)/flow/clock/upper_split.tcl
source $::env(PROJECT_DIR)/flow/clock/long_wires.tcl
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

# Delay cells serve hold repair only. Functional paths are repaired to the
# hold margin first, with the scan inputs left out, and the scan shift paths
# then to a margin of their own.
unset_dont_use $::env(HOLD_BUFFER_CELLS)
source $::env(PROJECT_DIR)/flow/hooks/scan_hold.tcl
scan_hold_exclude
repair_timing_helper -hold
scan_hold_repair
set_dont_use $::env(HOLD_BUFFER_CELLS)

detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
