# ------------------------------------------------------------------------------
# vt_extract.tcl
# Parasitics of the ECO's routed block
# ------------------------------------------------------------------------------

# A session of its own, as for the ECO's extraction, so that no database
# written afterwards carries the extractor's state
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_vt_eco.spef
