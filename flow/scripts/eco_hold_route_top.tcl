# dmap_top hold ECO with routing: a buffer in front of each input that misses hold at either
# corner after the clock, skew and threshold swaps, where that input has setup to spare,
# then an incremental global route and a detailed route of the changed nets only
#
# Since run 023 the partitions' early arcs come from their earliest-arrival views
# (views_min.tcl), and the slow corner counts too: flat timing of run 022 missed hold into the
# LLR skid registers by up to 83.5 ps at FF and 76.4 ps at SS. An input short by more than
# TOP_HOLD_DELAY_SHORTFALL ps, with more than TOP_HOLD_DELAY_SETUP ps of setup, takes the
# kit's hold buffer TOP_HOLD_DELAY_CELL (about 34 ps at FF against 13 for BUFx2), so that
# such a miss takes three cells rather than seven.
#
# The top's form of eco_hold_route_chan.tcl (the two differ in their loading, the buffer and
# margins by level, and the port margin here). Paths from the input ports are mended to
# TOP_PORT_HOLD_MARGIN, for the reason given at mend_hold in timing_top.tcl; the rest to
# TOP_ECO_HOLD_ROUTE_GUARD.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
load_corners 5_3_eco.odb
read_built_constraints
# The swaps kept every wire, so the routed parasitics still hold
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
report_corner_slack

set top_block [ord::get_db_block]
set statuses [dict create]
foreach inst [$top_block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The kit's hold buffers are barred by the platform's *xp* pattern
unset_dont_use [get_lib_cells */$::env(TOP_HOLD_DELAY_CELL)]
set inserted 0
set touched [dict create]
foreach { margin from } [list $::env(TOP_ECO_HOLD_ROUTE_GUARD) {} \
                           $::env(TOP_PORT_HOLD_MARGIN) [all_inputs -no_clocks]] {
  for { set pass 1 } { $pass <= $::env(TOP_ECO_HOLD_ROUTE_PASSES) } { incr pass } {
    # A slack query updates timing, which frees the paths, so the endpoints are taken first
    set options [list -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                   -slack_max $margin]
    if { [llength $from] > 0 } {
      lappend options -from $from
    }
    set failing {}
    foreach path [find_timing_paths {*}$options] {
      lappend failing [list [get_property $path endpoint] [get_property $path slack]]
    }
    set pins {}
    foreach item $failing {
      lassign $item pin slack
      if { [sta::sta_to_db_pin $pin] == "NULL" } {
        continue
      }
      set setup [get_property $pin slack_max]
      if { $setup > $::env(TOP_HOLD_MEND_SETUP) } {
        lappend pins [list $pin $slack $setup]
      }
    }
    puts "hold route to $margin ps, pass $pass: [llength $failing] endpoints, [llength $pins] with setup to spare"
    if { [llength $pins] == 0 } {
      break
    }
    set delay_cells 0
    foreach item $pins {
      lassign $item pin slack setup
      set cell $::env(TOP_HOLD_BUFFER)
      if { $slack < -$::env(TOP_HOLD_DELAY_SHORTFALL) && $setup > $::env(TOP_HOLD_DELAY_SETUP) } {
        set cell $::env(TOP_HOLD_DELAY_CELL)
        incr delay_cells
      }
      set iterm [sta::sta_to_db_pin $pin]
      dict set touched [[$iterm getNet] getName] 1
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [pin_location $pin] -buffer_name hold_eco -net_name hold_eco_net
      incr inserted
    }
    puts "hold route pass $pass: $delay_cells of them $::env(TOP_HOLD_DELAY_CELL)"
  }
}
puts "hold route: $inserted buffers"

# Only the new buffers move
foreach inst [$top_block getInsts] {
  if { [dict exists $statuses [$inst getName]] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$top_block getInsts] {
  if { [dict exists $statuses [$inst getName]] } {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose

# The nets that lost a load keep a wire to the old pin, and are routed again
set destroyed 0
foreach name [dict keys $touched] {
  set net [$top_block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "hold route: $destroyed wires taken up"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_route.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The detailed route runs whole. An incremental route can stop with DRT-1231 (a pin without
# an access point) on nets that the ECO did not touch; runs 021 and 022 routed after the
# named pins' nets lost their wires, but on run 023 (1,135 buffers) three such retries each
# stopped again, ten minutes in, at another pin (pack_bin_b[3]/SE, eq_data[21]/SE,
# skid_data[19]/SI). Every net other than the supplies therefore loses its wire, the global
# route's guides stay, and the route has pin access for every instance ('signoff help
# closing': 20 minutes, slack within 7 ps).
proc route_hold_eco { block } {
  set taken 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni { POWER GROUND } && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "hold route: $taken wires taken up, routing whole"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_hold_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
route_hold_eco $top_block
set round 0
while { [check_antennas] > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  route_hold_eco $top_block
  incr round
}
global_connect
if { ![design_is_routed] } {
  utl::error FLW 9205 "dmap_top has unrouted nets after the hold ECO"
}
write_db $::env(RESULTS_DIR)/5_5_hold.odb
