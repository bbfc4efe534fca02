# psc parasitics of a routed database
#
# Extraction rewrites the wires and drops the router's patches, so this runs
# in a session of its own that writes no database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSC_EXTRACT_STEM).odb $::env(PSC_EXTRACT_STEM).sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(PSC_EXTRACT_STEM).spef
