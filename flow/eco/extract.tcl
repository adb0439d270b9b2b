# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed block ahead of the ECO
# ------------------------------------------------------------------------------

# The extractor leaves the database's wires in a state that the detailed router
# reads as tens of thousands of markers in every 20 um square, so it runs in a
# session of its own and the ECO reads its SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
