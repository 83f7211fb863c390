# dmap_top: data slew over the guard, hold under the hold ECO's guards on the extracted wires,
# and the markers that the routed hold ECO's detailed route left, repaired on the routed
# database
#
# Run 022's routed hold ECO (318 buffers) ended its detailed route with 18 markers: 15 M2
# shorts between a new hold buffer's net and a net that kept its wire, 2 M3 spacing and one
# end-of-line keep-out, which the router left standing through its last 40 iterations. The
# same run's final stage read a slew of 333 ps at SS (limit 320) on
# g_channel[3].u_ports.out_data[16], 144 um of wire from u_chan3's output pin to the LLR
# skid. Here:
#   - every net with a pin over 300 ps of slew at SS (extracted in a session of its own) gets
#     a BUFx4 halfway between its driver and its loads, legalized with every other cell
#     locked, and its wires are taken up;
#   - every net named in a marker loses its wire;
#   - an incremental global route and a detailed route route them again, and the nets named
#     in markers that are left are taken up and routed again, up to three rounds;
#   - the stage stops with an error while any marker is left.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
load_corners 5_5_hold.odb
read_built_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_repair.spef
}
set block [ord::get_db_block]
set slew_guard 300.0
set slew_buffer BUFx4_ASAP7_75t_L

# Markers in a detailed-route report, and the nets that they name
proc marker_nets { report } {
  if { ![file exists $report] } {
    utl::error FLW 9210 "no detailed-route report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all {violation type:} $text]
  set names [dict create]
  foreach { line sources } [regexp -all -inline -line {srcs:(.*)$} $text] {
    foreach { match name } [regexp -all -inline {net:(\S+)} $sources] {
      dict set names $name 1
    }
  }
  return [list $count [dict keys $names]]
}

# A detailed route, whole or incremental. Every net other than the supplies loses its wire for
# a whole route, which runs from the guides with pin access for every instance. An incremental
# route that stops with DRT-1231 (a pin without an access point) runs again whole: on run 023
# the hold ECO's retries that took up only the named pins' nets stopped again three times, and
# this stage's incremental route stopped at g_channel[3] skid_data[19]/SI after 20 minutes.
proc route_repair { block report whole } {
  if { !$whole } {
    if { ![catch { detailed_route -output_drc $report \
                     -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 } message] } {
      return
    }
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    puts "route repair: detailed route stopped with DRT-1231"
  }
  set taken 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni { POWER GROUND } && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "route repair: $taken wires taken up, routing whole"
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# Pins over the slew guard at SS
set_max_transition $slew_guard [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set text [sta::redirect_string_end]
set slew_nets [dict create]
foreach { line pin_name } [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
  puts "route repair: over the guard: [string trim $line]"
  # The report prints names without escapes, and get_pins takes brackets as a pattern
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if { [llength $pin] != 1 } {
    # A port's own slew is sign-off's to judge against its load; it is not buffered here
    puts "route repair: $pin_name is no instance pin, left alone"
    continue
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if { [llength $drivers] != 1 } {
    utl::error FLW 9215 "[get_full_name $net] has no single driver to buffer after"
  }
  set db_net [[sta::sta_to_db_pin $drivers] getNet]
  if { [$db_net getSigType] != "CLOCK" } {
    dict set slew_nets [$db_net getName] $net
  }
}
puts "route repair: [dict size $slew_nets] nets with a pin over $slew_guard ps of slew at SS"

set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
dict for { name net } $slew_nets {
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if { [llength $drivers] != 1 || [llength $loads] == 0 } {
    utl::error FLW 9214 "$name has no single driver and loads to buffer between"
  }
  lassign [pin_location $drivers] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [pin_location $load] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $loads]
  set x [expr { ($driver_x + $sum_x / $count) / 2.0 }]
  set y [expr { ($driver_y + $sum_y / $count) / 2.0 }]
  insert_buffer -buffer_cell $slew_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name slew_eco -net_name slew_eco_net
  puts [format "route repair: %s, %d loads, %s at %.2f %.2f" $name $count $slew_buffer $x $y]
}
# Hold on the extracted wires
# The hold ECO places its buffers on the parasitics of the database before its own route, and
# that route runs whole, so some wires come out shorter than before: run 023's final stage
# read g_channel[3].u_ports.u_llr_skid.skid_data[26] at +0.5 ps of hold at FF, and flat
# timing -0.9 ps, after the hold ECO had taken it to its 5 ps guard. Each input under
# TOP_ROUTE_REPAIR_HOLD_GUARD here (and under TOP_PORT_HOLD_MARGIN from the input ports), at
# either corner and with setup to spare, gets a buffer in front of it. The guard is wider
# than the hold ECO's, since this stage's own route runs whole and moves the wires again.
set hold_nets {}
foreach { margin from } [list $::env(TOP_ROUTE_REPAIR_HOLD_GUARD) {} \
                           $::env(TOP_PORT_HOLD_MARGIN) [all_inputs -no_clocks]] {
  set options [list -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  if { [llength $from] > 0 } {
    lappend options -from $from
  }
  # A slack query updates timing, which frees the paths, so the endpoints are taken first
  set short {}
  foreach path [find_timing_paths {*}$options] {
    lappend short [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach item $short {
    lassign $item pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup <= $::env(TOP_HOLD_MEND_SETUP) } {
      puts [format "route repair: hold %.1f ps at %s, left: %.1f ps of setup" $slack [get_full_name $pin] $setup]
      continue
    }
    lappend hold_nets [[$iterm getNet] getName]
    insert_buffer -buffer_cell $::env(TOP_HOLD_BUFFER) -load_pins $pin -location [pin_location $pin] \
      -buffer_name hold_repair -net_name hold_repair_net
    puts [format "route repair: hold %.1f ps at %s (guard %s ps), a %s in front" $slack [get_full_name $pin] \
      $margin $::env(TOP_HOLD_BUFFER)]
  }
}
puts "route repair: [llength $hold_nets] hold buffers"

foreach inst [$block getInsts] {
  if { [dict exists $statuses [$inst getName]] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $statuses [$inst getName]] } {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose

# The buffered nets and the nets named in markers are routed again
lassign [marker_nets $::env(REPORTS_DIR)/5_5_hold_route_drc.rpt] count names
puts "route repair: $count markers of the hold ECO's route on [llength $names] nets"
# Line ends that break S.2 or S.3 after the hold ECO's whole route get obstructions in front
# of them, and their nets are routed again with the rest (flow/scripts/tip_mend.tcl)
source [file join [file dirname [info script]] tip_mend.tcl]
set tip_nets [tip_mend $block 5_5_repair_tips]
set taken 0
foreach name [concat [dict keys $slew_nets] $names $hold_nets $tip_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "route repair: $taken wires taken up"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report $::env(REPORTS_DIR)/5_5_route_repair_drc.rpt
route_repair $block $report 1

for { set round 1 } { $round <= 3 } { incr round } {
  lassign [marker_nets $report] count names
  puts "route repair, round $round: $count markers on [llength $names] nets"
  if { $count == 0 } {
    break
  }
  set taken 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "route repair, round $round: $taken wires taken up"
  if { $taken == 0 } {
    utl::error FLW 9211 "the markers name no net with a wire to take up"
  }
  set report $::env(REPORTS_DIR)/5_5_route_repair_drc.rpt
  route_repair $block $report 0
}
lassign [marker_nets $report] count names
if { $count > 0 } {
  utl::error FLW 9212 "$count detailed-route markers left after the route repair"
}
global_connect
if { ![design_is_routed] } {
  utl::error FLW 9213 "dmap_top has unrouted nets after the route repair"
}
puts "route repair: [tip_count 5_5_repair_tips_left] tip places left after the route"
write_db $::env(RESULTS_DIR)/5_5_repair.odb
