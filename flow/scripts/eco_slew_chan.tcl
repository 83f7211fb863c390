# dmap_chan slew ECO on the routed database: a buffer that drives a pin over
# CHAN_ECO_SLEW_GUARD at either corner gets a twin beside the farther half of its loads, fed
# from the same input, on parasitics extracted in a session of their own, and the nets that
# changed are routed again
#
# Run 028's sign-off read 21 AO21 inputs over the 320 ps limit at FF (335 ps) and 3 at SS
# (320.2 ps), all on one placement buffer's 82 loads (a BUFx10 on a record select). The flow's
# electrical repair works before routing, at the slow corner, and nothing after it looked at
# the fast corner's slew. Sizing that buffer up to BUFx24 left 326 ps at FF, since the slew is
# the wire's, so the loads are split instead. The twin adds no stage to any path.
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
load_corners 5_6_touchup.odb
read_built_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_slew.spef
}
set chan_block [ord::get_db_block]
set guard $::env(CHAN_ECO_SLEW_GUARD)
set_max_transition $guard [current_design]

# Nets with a pin over the guard at any corner
proc slow_nets { } {
  set nets [dict create]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach { line pin_name } [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
      puts "slew eco, $corner: [string trim $line]"
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if { [llength $pin] != 1 } {
        utl::error FLW 9221 "$pin_name is over $::guard ps and is no instance pin"
      }
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

# The twin takes the loads beyond the median along the longer side of the loads' box, on the
# side away from the driver, and stands at their centre
set twins 0
set changed [dict create]
set nets [slow_nets]
puts "slew eco: [llength $nets] nets with a pin over $guard ps"
foreach name $nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 } {
    utl::error FLW 9222 "$name is over $guard ps and has no single driver"
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if { ![string match BUF* $master] } {
    utl::error FLW 9223 "$name is over $guard ps and its driver [get_full_name $cell] ($master) is no buffer"
  }
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lappend loads [concat [list $pin] [pin_location $pin]]
  }
  set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -real [lmap load $loads { lindex $load 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set values [expr { $axis == 1 ? $xs : $ys }]
  set median [lindex $values [expr { [llength $values] / 2 }]]
  set from [lindex [pin_location $driver] [expr { $axis - 1 }]]
  set far {}
  foreach load $loads {
    set value [lindex $load $axis]
    if { ($from < $median && $value >= $median) || ($from >= $median && $value < $median) } {
      lappend far $load
    }
  }
  if { [llength $far] == 0 || [llength $far] == [llength $loads] } {
    utl::error FLW 9224 "$name: no split of its [llength $loads] loads"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    set sum_x [expr { $sum_x + [lindex $load 1] }]
    set sum_y [expr { $sum_y + [lindex $load 2] }]
  }
  set input_net [[[$chan_block findInst [get_full_name $cell]] findITerm A] getNet]
  set twin slew_twin_$twins
  set twin_net [odb::dbNet_create $chan_block slew_twin_net_$twins]
  incr twins
  set twin_inst [odb::dbInst_create $chan_block [[ord::get_db] findMaster $master] $twin]
  [$twin_inst findITerm A] connect $input_net
  [$twin_inst findITerm Y] connect $twin_net
  foreach load $far {
    set iterm [sta::sta_to_db_pin [lindex $load 0]]
    $iterm disconnect
    $iterm connect $twin_net
  }
  set dbu [$chan_block getDbUnitsPerMicron]
  $twin_inst setLocation [expr { round($sum_x / [llength $far] * $dbu) }] \
    [expr { round($sum_y / [llength $far] * $dbu) }]
  $twin_inst setPlacementStatus PLACED
  foreach net_name [list $name [$twin_net getName] [$input_net getName]] {
    dict set changed $net_name 1
  }
  puts [format "slew eco: %s (%s, %d loads), %d loads to %s at %.2f %.2f" $name $master \
    [llength $loads] [llength $far] $twin [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]]
}

# Line ends that break S.2 or S.3 after the earlier stages' routes get obstructions in front
# of them, and their nets are routed again with the twins' (flow/scripts/tip_mend.tcl)
source [file join [file dirname [info script]] tip_mend.tcl]
set tip_nets [tip_mend $chan_block 5_7_slew_tips]
foreach name $tip_nets {
  dict set changed $name 1
}

# Only the twins move, and the nets that changed are routed again
if { $twins == 0 && [llength $tip_nets] == 0 } {
  write_db $::env(RESULTS_DIR)/5_7_slew.odb
  exit
}
set statuses [dict create]
foreach inst [$chan_block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if { [$inst isPlaced] && ![string match slew_twin_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
detailed_placement
foreach inst [$chan_block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
check_placement -verbose

set taken 0
foreach name [dict keys $changed] {
  set net [$chan_block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "slew eco: $twins twins, [llength $tip_nets] nets at tip places, $taken wires taken up"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_7_slew_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
global_connect
if { ![design_is_routed] } {
  utl::error FLW 9226 "dmap_chan has unrouted nets after the slew ECO"
}
source [file join [file dirname [info script]] route_markers.tcl]
require_no_markers $::env(REPORTS_DIR)/5_7_slew_drc.rpt "slew eco"
puts "slew eco: [tip_count 5_7_slew_tips_left] tip places left after the route"
write_db $::env(RESULTS_DIR)/5_7_slew.odb

# The routed result on its own extraction, against the guard
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_slew_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_slew_routed.spef
}
if { [llength [slow_nets]] > 0 } {
  utl::error FLW 9225 "pins are still over $guard ps after the slew ECO"
}
report_corner_slack
