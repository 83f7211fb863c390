# Run 032's hold probe on 5_3_eco.odb, the hold route's input: which endpoints read under 3 ps of hold
# with the SDC read after the parasitics (flow/scripts/eco_hold_route_chan.tcl since this commit does the same).
# Run in the flow's environment of the partition, from the top of the work tree:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/dmap_chan/config.mk WORK_HOME=$PWD/build/dmap_chan NUM_CORES=2 \
#     run RUN_SCRIPT=$PWD/runs/032-hold-probe.tcl RUN_LOG_NAME_STEM=probe_hold
source [file join [file dirname [info script]] .. flow scripts chan_load.tcl]
source [file join [file dirname [info script]] .. flow scripts timing_chan.tcl]
load_corners 5_3_eco.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
read_built_constraints
foreach scenes {fast slow} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -scenes $scenes -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max 3] {
    lappend failing "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
  }
  puts "probe, scenes $scenes: [llength $failing] endpoints under 3 ps"
  foreach f [lrange $failing 0 12] { puts "   $f" }
}
