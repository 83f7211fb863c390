# dmap_chan final: fill, database, DEF, netlist, parasitics and timing as extracted
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
load_corners 5_8_tips.odb

# Fill
# Every row is filled, with decaps where they fit, since the kit's deck checks full rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v \
  -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]

# Parasitics
# ASAP7 ships one extraction rule set, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# The SDC is read after the parasitics, so that the port budgets count from the register that
# sign-off picks as their reference
read_built_constraints

report_clock_arrivals "extracted"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
