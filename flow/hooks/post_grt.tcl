# ------------------------------------------------------------------------------
# post_grt.tcl
# Timing edits, supplies and arrival record after global routing
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/hooks/supply.tcl

# ------------------------------------------------------------------------------
# Delay cells and hold buffers
# ------------------------------------------------------------------------------

# The repair after the tree leaves HB delay cells on fabric inputs that cost
# setup at SS, and the repair here leaves hold misses at FF (run P9). Both are
# mended before detailed routing, so that the router sees every net once. The
# hold floor is the flow's hold margin, which covers the loss from global
# routing to extraction.
set ::hold_floor_ps  $::env(HOLD_SLACK_MARGIN)
set ::setup_floor_ps $::env(GRT_SETUP_SLACK_MARGIN)

# The edits of run P14 saw setup at +0.4 ps, and a fresh estimate afterwards
# read -11.1 ps on fabric inputs that they had left alone. Each round therefore
# starts from a fresh estimate, and a second round mends what the first one
# could not see. On the global-route database of run P14 the second round
# started at -11.1 ps and ended at +0.4 ps on a fresh estimate.
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  source $::env(PROJECT_DIR)/flow/eco/timing_edits.tcl
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing_edits.rpt
  global_connect
  report_slacks "edited $round"
}

source $::env(PROJECT_DIR)/flow/hooks/grt_record.tcl

# The flow records this stage's metrics before the hook, so the slack after the
# edits is printed for the stage-margin check
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
