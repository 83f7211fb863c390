# dmap_chan placement: electrical repair and legal placement
source [file join [file dirname [info script]] chan_load.tcl]
load_stage 3_1_place_gp.odb
free_test_inputs

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Timing repair waits for the clock tree, as in the stock flow, since the timing-driven
# global placement has already resized and buffered the critical nets
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/3_place.odb
