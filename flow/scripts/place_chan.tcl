# dmap_chan placement: electrical repair and legal placement
source [file join [file dirname [info script]] chan_load.tcl]
load_stage 3_1_place_gp.odb
free_test_inputs

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The slew margin buffers the test-enable net, which reaches every clock gate's SE pin, as a
# tree ahead of routing
repair_design -slew_margin $::env(CHAN_SLEW_MARGIN)

# Setup repair
# Sizing and threshold swaps on the stages that timing-driven placement left short. A stage
# that misses by a whole adder is the RTL's to fix, so the repair is bounded.
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -max_iterations $::env(CHAN_PLACE_REPAIR_ITERATIONS)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/3_place.odb
