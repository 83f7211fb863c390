# dmap_chan clock tree: register tree, branch balance, record macro taps and timing repair
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
load_corners 3_place.odb
free_test_inputs

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record macro clocks off the tree
# The tree builder would give the macros a branch of their own, balanced to the registers.
# They are tapped from the register tree after it instead, ahead of their launching registers.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# Register tree
# Clock wires are estimated on M5, which has under half the platform's clock resistance
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CHAN_CLOCK_BUFFER)
set_propagated_clock [all_clocks]

# Clock buffers back to their loads
# The tree builder places buffers by its own geometry, which ignores the macros. Buffers
# that land on a macro are legalized beside it, up to 88 um from their loads (run 010), and
# their wires gave 122 ps of slew at the clock pins. Each clock buffer further than
# CHAN_CLOCK_BUFFER_REACH from the centre of its loads is moved there before legalization,
# the leaf level first, so that a parent sees its children where they end up. A buffer is
# also kept CHAN_CLOCK_MACRO_CLEARANCE from every macro, since the rails beside a macro halo
# are fed from one side only and run 013's worst static drop was a clock buffer there.
proc clock_buffer_moves { block reach clearance } {
  set keep_outs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend keep_outs [list [expr { [$box xMin] - $clearance }] [expr { [$box yMin] - $clearance }] \
        [expr { [$box xMax] + $clearance }] [expr { [$box yMax] + $clearance }]]
    }
  }
  set moves {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set total_x 0
    set total_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr total_x $x
      incr total_y $y
      incr loads
    }
    if { $driver == "" || $loads == 0 || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [$driver getLocation] x y
    set centre_x [expr { $total_x / $loads }]
    set centre_y [expr { $total_y / $loads }]
    if { abs($x - $centre_x) + abs($y - $centre_y) <= $reach } {
      set centre_x $x
      set centre_y $y
    }
    foreach keep_out $keep_outs {
      lassign $keep_out left bottom right top
      if { $centre_x > $left && $centre_x < $right && $centre_y > $bottom && $centre_y < $top } {
        set distances [list [expr { $centre_x - $left }] [expr { $right - $centre_x }] \
          [expr { $top - $centre_y }]]
        set nearest [lindex [lsort -real $distances] 0]
        if { $nearest == [lindex $distances 0] } {
          set centre_x $left
        } elseif { $nearest == [lindex $distances 1] } {
          set centre_x $right
        } else {
          set centre_y $top
        }
      }
    }
    if { $centre_x != $x || $centre_y != $y } {
      lappend moves [list $driver $centre_x $centre_y]
    }
  }
  return $moves
}

set reach [expr { round($::env(CHAN_CLOCK_BUFFER_REACH) * $dbu) }]
set clearance [expr { round($::env(CHAN_CLOCK_MACRO_CLEARANCE) * $dbu) }]
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set moves [clock_buffer_moves $block $reach $clearance]
  puts "clock buffer moves, pass $pass: [llength $moves]"
  if { [llength $moves] == 0 } {
    break
  }
  foreach move $moves {
    lassign $move inst x y
    $inst setLocation $x $y
  }
}
detailed_placement
puts "clock buffers still away from their loads: [llength [clock_buffer_moves $block $reach $clearance]]"
estimate_parasitics -placement
report_clock_arrivals "as built"

# Branch balance
# The tree builder places each clock gate from an estimate of its branch, which left the
# registers of small gates up to 100 ps after those of the largest. Buffers in front of each
# early gate, or of the leaf buffer of ungated registers, bring every branch's mean arrival
# to within CHAN_SKEW_TOLERANCE of the latest, one buffer a pass.
proc branch_head { clock_pin } {
  set leaf_input ""
  set load $clock_pin
  while { 1 } {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    if { [llength $driver] == 0 } {
      return $leaf_input
    }
    set cell [get_cells -of_objects $driver]
    if { [string match ICG* [get_property $cell ref_name]] } {
      return [get_pins -of_objects $cell -filter "name==CLK"]
    }
    set load [get_pins -of_objects $cell -filter "direction==input"]
    if { $leaf_input == "" } {
      set leaf_input $load
    }
  }
}

set heads [dict create]
set head_pins [dict create]
set branches [dict create]
foreach pin [all_registers -clock_pins] {
  if { [is_macro $pin] } {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $pin]]
  if { ![dict exists $heads $leaf] } {
    dict set heads $leaf [branch_head $pin]
  }
  set head [dict get $heads $leaf]
  if { $head != "" } {
    dict set head_pins [get_full_name $head] $head
    dict lappend branches [get_full_name $head] $pin
  }
}

proc branch_means { branches } {
  set means [dict create]
  dict for { head pins } $branches {
    set total 0.0
    foreach pin $pins {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
    }
    dict set means $head [expr { $total / [llength $pins] }]
  }
  return $means
}

# The target stays at the latest branch as built, so that a branch that overshoots by part
# of a buffer does not raise it for the others
set target [tcl::mathfunc::max {*}[dict values [branch_means $branches]]]
set balance_buffers 0
for { set pass 1 } { $pass <= $::env(CHAN_BALANCE_PASSES) } { incr pass } {
  set inserted 0
  dict for { head mean } [branch_means $branches] {
    if { $target - $mean > $::env(CHAN_SKEW_TOLERANCE) } {
      set pin [dict get $head_pins $head]
      insert_buffer -buffer_cell $::env(CHAN_BALANCE_BUFFER) -load_pins $pin \
        -location [pin_location $pin] -buffer_name clock_balance -net_name clock_balance_net
      incr inserted
    }
  }
  puts [format "branch balance pass %d: %d branches to %.1f ps, %d buffers" $pass \
    [dict size $branches] $target $inserted]
  if { $inserted == 0 } {
    break
  }
  incr balance_buffers $inserted
  estimate_parasitics -placement
}
puts "branch balance: $balance_buffers buffers"

report_clock_arrivals "balanced"

# Record macro taps
# Each macro's clock pin (25 fF) gets a buffer of its own beside it, fed from the nearest net
# of the ungated tree that arrives CHAN_MACRO_FEED_MARGIN or more before the target. The
# target is CHAN_MACRO_TAP_LEAD before the mean of the registers that launch the macro's
# inputs, which covers its input hold. Nets within CHAN_MACRO_FEED_WINDOW of that latest feed
# arrival come first. Small buffers in front of the macro's own buffer then bring its arrival
# to within CHAN_SKEW_TOLERANCE of the target.
set ungated {}
set arrivals [dict create]
set pending [list $clock_net]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }

    # The tree builder's dummy loads drive nothing
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" } {
      lappend pending $output
      dict set arrivals $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    }
  }
}
dict set arrivals $clock_net 0.0

# Feeds are taken only from nets that drive buffers alone, so that the feed's wire does not
# delay registers or clock gates on it
set feeds {}
foreach net $ungated {
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffers_only 0
    }
  }
  if { $buffers_only } {
    lappend feeds $net
  }
}

set macro_cells [dict create]
foreach pin [all_registers -clock_pins] {
  if { [is_macro $pin] } {
    set cell [get_cells -of_objects $pin]
    dict set macro_cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
}

set macro_targets [dict create]
set macro_feeds [dict create]
set macro_drivers [dict create]
foreach iterm $macro_clock_pins {
  set name [[$iterm getInst] getName]
  set cell [dict get $macro_cells $name]
  set launch_total 0.0
  set launch_count 0
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if { [[[sta::sta_to_db_inst $register] getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "is_register_clock==1"] {
      set launch_total [expr { $launch_total + [get_property $pin arrival_max_rise] }]
      incr launch_count
    }
  }
  set launch [expr { $launch_total / $launch_count }]
  set target [expr { $launch - $::env(CHAN_MACRO_TAP_LEAD) }]

  lassign [$iterm getAvgXY] found pin_x pin_y
  set latest_feed [expr { $target - $::env(CHAN_MACRO_FEED_MARGIN) }]
  set feed ""
  set feed_distance 1e12
  set feed_in_window 0
  foreach net $feeds {
    set arrival [dict get $arrivals $net]
    if { $arrival > $latest_feed } {
      continue
    }
    set in_window [expr { $arrival > $latest_feed - $::env(CHAN_MACRO_FEED_WINDOW) }]
    if { $feed_in_window && !$in_window } {
      continue
    }
    if { $in_window && !$feed_in_window } {
      set feed_distance 1e12
    }
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance < $feed_distance } {
        set feed $net
        set feed_distance $distance
        set feed_in_window $in_window
      }
    }
  }
  dict set macro_targets $name $target
  dict set macro_feeds $name $feed
  puts [format "macro tap %s: launch mean %.1f ps, target %.1f ps, fed from %s at %.1f ps, %.1f um away" \
    $name $launch $target [$feed getName] [dict get $arrivals $feed] \
    [expr { double($feed_distance) / $dbu }]]
}

foreach iterm $macro_clock_pins {
  $iterm connect [dict get $macro_feeds [[$iterm getInst] getName]]
}
estimate_parasitics -placement

foreach iterm $macro_clock_pins {
  set name [[$iterm getInst] getName]
  set macro_pin [get_pins -of_objects [dict get $macro_cells $name] -filter "is_register_clock==1"]
  insert_buffer -buffer_cell $::env(CHAN_MACRO_CLOCK_BUFFER) -load_pins $macro_pin \
    -location [pin_location $macro_pin] -buffer_name macro_clock -net_name macro_clock_net
  set driver [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction==output"]]
  dict set macro_drivers $name [get_pins -of_objects $driver -filter "direction==input"]
}
estimate_parasitics -placement

for { set pass 1 } { $pass <= $::env(CHAN_BALANCE_PASSES) } { incr pass } {
  set early {}
  dict for { name cell } $macro_cells {
    set macro_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
    if { [dict get $macro_targets $name] - [get_property $macro_pin arrival_max_rise]
         > $::env(CHAN_SKEW_TOLERANCE) } {
      lappend early $name
    }
  }
  if { [llength $early] == 0 } {
    break
  }
  foreach name $early {
    set pin [dict get $macro_drivers $name]
    insert_buffer -buffer_cell $::env(CHAN_BALANCE_BUFFER) -load_pins $pin \
      -location [pin_location $pin] -buffer_name clock_balance -net_name clock_balance_net
  }
  estimate_parasitics -placement
}

dict for { name cell } $macro_cells {
  set pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
  puts [format "macro clock %s: target %.1f ps, arrival %.1f ps, slew %.1f ps" $name \
    [dict get $macro_targets $name] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max]]
}
report_clock_arrivals "balanced and tapped"

# Timing repair at both corners
read_built_constraints
estimate_parasitics -placement
report_corner_slack
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(CHAN_SETUP_REPAIR_ITERATIONS) -verbose
# Hold repair stops with RSZ-0060 once its share of buffers is used, and the endpoints
# that it leaves are mended one by one
catch { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(CHAN_HOLD_BUFFER_PERCENT) -verbose }
mend_hold -placement

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals "after repair"
report_corner_slack
write_db $::env(RESULTS_DIR)/4_cts.odb
