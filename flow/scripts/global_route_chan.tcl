# dmap_chan global route: repair on routed parasitics, then antenna repair
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
load_corners 4_cts.odb
read_built_constraints

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# Repair on routed parasitics
# global_route stops with an error while any overflow is left, so each incremental round
# that returns has none.
estimate_parasitics -global_routing
report_corner_slack

global_route -start_incremental
repair_design -slew_margin $::env(CHAN_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(CHAN_SETUP_REPAIR_ITERATIONS) -verbose
# Hold repair stops with RSZ-0060 once its share of buffers is used, and the endpoints
# that it leaves are mended one by one
catch { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(CHAN_HOLD_BUFFER_PERCENT) -verbose }
mend_hold -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# Antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/global_route_antennas.log
global_connect

estimate_parasitics -global_routing
report_clock_arrivals "global route"
report_corner_slack
write_db $::env(RESULTS_DIR)/5_1_grt.odb
