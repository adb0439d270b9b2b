# ------------------------------------------------------------------------------
# post_place.tcl
# Setup repair to the placement margin
# ------------------------------------------------------------------------------

# Ideal clocks and placement parasitics. The margin covers the loss that the
# clock tree brings.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

source $::env(PROJECT_DIR)/flow/hooks/supply.tcl

estimate_parasitics -placement
report_worst_slack -max
