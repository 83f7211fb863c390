# dmap_chan hold ECO with routing: a buffer in front of each input that misses hold at either
# corner after the threshold and skew swaps, where that input has setup to spare, then an
# incremental global route and a detailed route of the changed nets only
#
# The useful-skew swaps (eco_skew.tcl) delay the record lines' clocks, and the scan hops into
# those registers lose the hold slack that the capture moves by; threshold swaps alone left
# them at the skew's floor (run 021). A hold buffer beside the pin moves the hop's arrival
# without touching the functional path. Only the new cells are placed: every other instance
# is locked during the legalization. The nets whose pins changed lose their wires and are
# routed again with the new ones.
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
load_corners 5_3_eco.odb
# The swaps kept every wire, so the routed parasitics still hold. The SDC is read after them,
# so that the port budgets count from the register that sign-off picks as their reference,
# as in the touch-up; read before them, the inputs into the input registers read hold slack
# that sign-off does not give them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
read_built_constraints
report_corner_slack

set chan_block [ord::get_db_block]
set statuses [dict create]
foreach inst [$chan_block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set inserted 0
set touched [dict create]
for { set pass 1 } { $pass <= $::env(CHAN_ECO_HOLD_ROUTE_PASSES) } { incr pass } {
  # A slack query updates timing, which frees the paths, so the endpoints are taken first.
  # Both corners are read, since the scan hops into the record lines can miss hold at the
  # slow corner only.
  set failing {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $::env(CHAN_ECO_HOLD_ROUTE_GUARD)] {
      set endpoint [get_property $path endpoint]
      if { [lsearch -exact $failing $endpoint] < 0 } {
        lappend failing $endpoint
      }
    }
  }
  set pins {}
  foreach pin $failing {
    if { [sta::sta_to_db_pin $pin] != "NULL"
         && [get_property $pin slack_max] > $::env(CHAN_HOLD_MEND_SETUP) } {
      lappend pins $pin
    }
  }
  puts "hold route pass $pass: [llength $failing] endpoints under $::env(CHAN_ECO_HOLD_ROUTE_GUARD) ps, [llength $pins] with setup to spare"
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set touched [[$iterm getNet] getName] 1
    puts "hold route: buffer before [get_full_name $pin], hold [format %.1f [get_property $pin slack_min]] ps"
    insert_buffer -buffer_cell $::env(CHAN_HOLD_BUFFER) -load_pins $pin \
      -location [pin_location $pin] -buffer_name hold_eco -net_name hold_eco_net
    incr inserted
  }
}
puts "hold route: $inserted buffers"

# Only the new buffers move
foreach inst [$chan_block getInsts] {
  if { [dict exists $statuses [$inst getName]] && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$chan_block getInsts] {
  if { [dict exists $statuses [$inst getName]] } {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose

# The nets that lost a load keep a wire to the old pin, and are routed again. So are the
# nets of every cell within CHAN_ECO_HOLD_ROUTE_REACH of a new buffer: on run 021 the
# detailed route stopped with DRT-1231 (u_out.entry_zero[4]/SI without an access point) on a
# neighbour's pin that kept its old wire, as ORFS-based flows have met after ECO buffers.
set reach [expr { round($::env(CHAN_ECO_HOLD_ROUTE_REACH) * [$chan_block getDbUnitsPerMicron]) }]
set new_boxes {}
foreach inst [$chan_block getInsts] {
  if { ![dict exists $statuses [$inst getName]] } {
    set box [$inst getBBox]
    lappend new_boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
}
set neighbours 0
foreach inst [$chan_block getInsts] {
  set box [$inst getBBox]
  foreach new_box $new_boxes {
    lassign $new_box left bottom right top
    if { [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ([$net getSigType] == "SIGNAL" || [$net getSigType] == "CLOCK") } {
          dict set touched [$net getName] 1
        }
      }
      incr neighbours
      break
    }
  }
}
puts "hold route: [llength $new_boxes] new cells, $neighbours cells within reach"
# Pins that earlier attempts named in DRT-1231 have their nets routed again from the start,
# since the retry below costs a whole detailed route
foreach pin_name $::env(CHAN_ECO_HOLD_ROUTE_PINS) {
  set slash [string last / $pin_name]
  set inst [$chan_block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 9206 "CHAN_ECO_HOLD_ROUTE_PINS names no instance in $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 9207 "CHAN_ECO_HOLD_ROUTE_PINS names no connected pin in $pin_name"
  }
  dict set touched [[$iterm getNet] getName] 1
}
# Line ends that break S.2 or S.3 get obstructions in front of them, and their nets are
# routed again with the stage's own (flow/scripts/tip_mend.tcl)
source [file join [file dirname [info script]] tip_mend.tcl]
foreach name [tip_mend $chan_block 5_5_hold_tips] {
  dict set touched $name 1
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$chan_block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "hold route: $destroyed wires taken up"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_route.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The detailed route can stop with DRT-1231 (a pin without an access point) on a net that
# kept its wire (run 021: u_out.entry_zero[4]/SI in the partition). The pins named in the log
# lose their nets' wires and the route runs again, up to three times.
proc route_hold_eco { block } {
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_5_hold_route_drc.rpt \
                     -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 } message] } {
      return
    }
    if { ![string match *DRT-1231* $message] || $attempt == 4 } {
      error $message
    }
    set log [open $::env(LOG_DIR)/5_5_hold_route.log]
    set text [read $log]
    close $log
    set taken 0
    foreach { line pin_name } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        continue
      }
      set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL" } {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr taken
      }
    }
    puts "hold route: detailed route attempt $attempt stopped with DRT-1231, $taken wires taken up"
    if { $taken == 0 } {
      error $message
    }
  }
}
route_hold_eco $chan_block
set round 0
while { [check_antennas] > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  route_hold_eco $chan_block
  incr round
}
global_connect
if { ![design_is_routed] } {
  utl::error FLW 9205 "dmap_chan has unrouted nets after the hold ECO"
}
# The last detailed route's markers: the stage fails while any is left, as the top's route
# repair does (a missing report fails too)
source [file join [file dirname [info script]] route_markers.tcl]
require_no_markers $::env(REPORTS_DIR)/5_5_hold_route_drc.rpt "hold route"
puts "hold route: [tip_count 5_5_hold_tips_left] tip places left after the route"
write_db $::env(RESULTS_DIR)/5_5_hold.odb
