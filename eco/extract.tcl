# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed ECO block
# ------------------------------------------------------------------------------

# A session of its own, as in the flow's ECO, so that no database written
# afterwards carries the extractor's state
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_2_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_3_extract.spef
