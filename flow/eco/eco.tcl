# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed block
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_eco.spef

proc annotate {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

annotate $spef

remove_fillers
global_route -start_incremental
set ::hold_floor_ps 5
source $::env(PROJECT_DIR)/flow/eco/timing_edits.tcl
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 12 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

annotate $spef
report_slacks after
