# dmap_top parasitics of a routed stage database, in a session of its own
# ECO_EXTRACT_DB names the database and ECO_EXTRACT_SPEF the SPEF it gives, both in the results.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
load_corners $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_SPEF)
