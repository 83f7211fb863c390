# Last tip mend on the routed database, after every other routing ECO: line ends on M4 to M7
# that break S.2 or S.3 get obstructions in front of them and their nets are routed again
# (flow/scripts/tip_mend.tcl), for up to TIP_ROUNDS rounds while any is left. Each routing ECO
# before it mends the places that it finds before its own route, but its route can leave new
# ones. With no place, the database is written unchanged. The stage fails while any place or
# detailed-route marker is left.
#
# TIP_INPUT and TIP_OUTPUT name the databases in RESULTS_DIR, and TIP_STAGE the logs' stem.
source [file join [file dirname [info script]] tip_mend.tcl]
source [file join [file dirname [info script]] route_markers.tcl]
read_db $::env(RESULTS_DIR)/$::env(TIP_INPUT)
set block [ord::get_db_block]
set stage $::env(TIP_STAGE)
set rounds [expr { [info exists ::env(TIP_ROUNDS)] ? $::env(TIP_ROUNDS) : 3 }]

# The detailed route can stop with DRT-1231 (a pin without an access point) on a net that
# kept its wire, as the hold route can: the pins named in the log lose their nets' wires and
# the route runs again, up to three times. TIP_LOG names the stage's log in LOG_DIR.
proc tip_route { block report } {
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $report \
                     -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 } message] } {
      return
    }
    if { ![string match *DRT-1231* $message] || $attempt == 4 } {
      error $message
    }
    set log [open $::env(LOG_DIR)/$::env(TIP_LOG).log]
    set text [read $log]
    close $log
    set taken 0
    foreach { line pin_name } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set pin_name [string map {\\ {}} $pin_name]
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr { $slash - 1 }]]]]
      }
      if { $inst == "NULL" } {
        continue
      }
      set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL" } {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr taken
      }
    }
    puts "tip eco: detailed route attempt $attempt stopped with DRT-1231, $taken wires taken up"
    if { $taken == 0 } {
      error $message
    }
  }
}

set routed 0
for { set round 1 } { $round <= $rounds } { incr round } {
  set nets [tip_mend $block ${stage}_tips_$round]
  if { [llength $nets] == 0 } {
    break
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set taken 0
  foreach name $nets {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "tip eco, round $round: $taken wires taken up"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}_$round.rpt
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set report $::env(REPORTS_DIR)/${stage}_drc_$round.rpt
  tip_route $block $report
  global_connect
  if { ![design_is_routed] } {
    utl::error FLW 9461 "[$block getName] has unrouted nets after tip round $round"
  }
  require_no_markers $report "tip eco, round $round"
  incr routed
}
set left [tip_count ${stage}_tips_left]
puts "tip eco: $routed routed rounds, $left tip places left"
if { $left > 0 } {
  utl::error FLW 9462 "$left tip places left after $rounds rounds"
}
write_db $::env(RESULTS_DIR)/$::env(TIP_OUTPUT)
