# dmap_chan parasitics of the routed database, for the timing ECO
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
# The routed database and the SPEF it gives, by default those of the timing ECO
set database [expr { [info exists ::env(ECO_EXTRACT_DB)] ? $::env(ECO_EXTRACT_DB) : "5_2_route.odb" }]
set spef [expr { [info exists ::env(ECO_EXTRACT_SPEF)] ? $::env(ECO_EXTRACT_SPEF) : "5_3_eco.spef" }]
load_corners $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$spef
