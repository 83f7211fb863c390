# dmap_top clock tree: trunk, region trees, balance through the hierarchy, ring taps and timing repair
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
load_corners 3_views.odb
free_test_inputs

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set partitions [instances_of dmap_chan]
set north_line [[[lindex $partitions 0] getBBox] yMax]

# Sinks by region
# A clock gate counts where its registers are, since the tree builder clones a gate that
# stands away from them.
proc sink_location { iterm } {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set total_x 0
    set total_y 0
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$load isInputSignal] } {
        lassign [$load getAvgXY] found x y
        incr total_x $x
        incr total_y $y
        incr count
      }
    }
    if { $count > 0 } {
      return [list [expr { $total_x / $count }] [expr { $total_y / $count }]]
    }
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Column k runs from the east edge of partition k-1 to the east edge of partition k, and the
# register block belongs to column 0. Each column has three regions: the north strip, the
# lane between its ring and its partition, and the south strip. The rings come off the tree
# and are tapped after it.
set south_line [[[lindex $partitions 0] getBBox] yMin]
set ring_clock_pins {}
set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master getName] == "fakeram7_256x256" } {
    lappend ring_clock_pins $iterm
  } elseif { [$master getName] != "dmap_chan" } {
    lassign [sink_location $iterm] x y
    set column 0
    foreach partition [lrange $partitions 0 end-1] {
      if { $x > [[$partition getBBox] xMax] } {
        incr column
      }
    }
    if { $y > $north_line } {
      set row north
    } elseif { $y < $south_line } {
      set row south
    } else {
      set row lane
    }
    dict lappend region_sinks ${row}_$column $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Trunk
# The tree builder's H-tree zigzags around the partitions across a 6:1 row, which left 350 ps
# between its earliest and latest registers. The trunk is therefore laid by hand: a root
# buffer under the clock pin, then chains of repeaters along the north strip to each
# region's tap, at its sinks' centroid, and to each partition's clock pin. A chain to the
# south strip runs down its column's lane. Every net of a chain has one sink, so the tree
# builder leaves it alone and builds only each region's tree below its tap.
set repeater_master [$db findMaster $::env(TOP_CLOCK_REPEATER)]
set repeat_step [expr { round($::env(TOP_CLOCK_REPEATER_DISTANCE) * $dbu) }]
set trunk_y [expr { $north_line + round($::env(TOP_CLOCK_TRUNK_OFFSET) * $dbu) }]

proc add_repeater { name input_net x y } {
  set inst [odb::dbInst_create $::block $::repeater_master $name]
  [$inst findITerm A] connect $input_net
  # The net is named apart from its cell: a netlist with a cell and a net of one name is
  # refused by sign-off's reader, and a SPEF name map with both loses the net's parasitics
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters every TOP_CLOCK_REPEATER_DISTANCE from the root through each waypoint, and one at
# the last
proc lay_chain { name net waypoints } {
  set points {}
  lassign [lindex $waypoints 0] x y
  foreach waypoint [lrange $waypoints 1 end] {
    lassign $waypoint to_x to_y
    while { abs($to_x - $x) + abs($to_y - $y) > $::repeat_step } {
      if { $to_x != $x } {
        set x [expr { $to_x > $x ? min($to_x, $x + $::repeat_step) : max($to_x, $x - $::repeat_step) }]
      } else {
        set y [expr { $to_y > $y ? min($to_y, $y + $::repeat_step) : max($to_y, $y - $::repeat_step) }]
      }
      lappend points [list $x $y]
    }
  }
  lappend points [lindex $waypoints end]
  set index 0
  foreach point $points {
    set net [add_repeater ${name}_$index $net {*}$point]
    incr index
  }
  return $net
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [$port_box xMin]
set root_net [add_repeater clock_root $clock_net $root_x $trunk_y]
set rings [instances_of fakeram7_256x256]

proc lane_middle { column } {
  return [expr { ([[[lindex $::rings $column] getBBox] xMax] \
    + [[[lindex $::partitions $column] getBBox] xMin]) / 2 }]
}

dict for { region sinks } $region_sinks {
  lassign [split $region _] row column
  set total_x 0
  set total_y 0
  foreach iterm $sinks {
    lassign [sink_location $iterm] x y
    incr total_x $x
    incr total_y $y
  }
  set tap_x [expr { $total_x / [llength $sinks] }]
  set tap_y [expr { $total_y / [llength $sinks] }]
  set waypoints [list [list $root_x $trunk_y]]
  if { $row == "north" } {
    lappend waypoints [list $tap_x $trunk_y]
  } elseif { $row == "lane" } {
    set lane_x [lane_middle $column]
    lappend waypoints [list $lane_x $trunk_y] [list $lane_x $tap_y]
  } else {
    # South strips are reached down the lane that makes the chain shortest
    set best ""
    foreach index { 0 1 2 3 } {
      set length [expr { abs([lane_middle $index] - $root_x) + abs([lane_middle $index] - $tap_x) }]
      if { $best == "" || $length < $best } {
        set best $length
        set lane_x [lane_middle $index]
      }
    }
    lappend waypoints [list $lane_x $trunk_y] [list $lane_x $tap_y]
  }
  lappend waypoints [list $tap_x $tap_y]
  set tap_net [lay_chain clock_$region $root_net $waypoints]
  $tap_net rename clock_${region}_tap
  foreach iterm $sinks {
    $iterm connect $tap_net
  }
  puts [format "region %s: %d sinks, tap at %.1f %.1f um" $region [llength $sinks] \
    [expr { double($tap_x) / $dbu }] [expr { double($tap_y) / $dbu }]]
}

set partition_index 0
foreach partition $partitions {
  set clock_pin [$partition findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set feed_y [expr { $pin_y + round($::env(TOP_CLOCK_PIN_OFFSET) * $dbu) }]
  set feed [lay_chain clock_partition_$partition_index $root_net \
    [list [list $root_x $trunk_y] [list $pin_x $trunk_y] [list $pin_x $feed_y]]]
  $clock_pin connect $feed
  incr partition_index
}

# Region trees
# The tree builder gets only the nets that drive registers and clock gates: each region's tap,
# the clock gates' outputs and reg_clk. A buffer among a listed net's sinks would lose its
# input. Clock wires are estimated on M5, which has under half the platform's clock
# resistance. The nets get no double-spacing rule, since the partitions' clock pins are 24 nm
# wide.
proc gated_nets { } {
  set names {}
  foreach inst [$::block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm GCLK] getNet]
      if { $net != "NULL" } {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
foreach net [$block getNets] {
  if { [string match clock_*_tap [$net getName]] } {
    lappend tree_nets [$net getName]
  }
}
set gated_before [gated_nets]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join [concat $tree_nets $gated_before] " "] -sink_clustering_enable \
  -repair_clock_nets -buf_list $::env(TOP_CLOCK_BUFFER) -no_insertion_delay -apply_ndr none

# The tree builder clones clock gates whose registers lie apart, and a clone can come out with
# its clock pin on no net (run 013: clone_1_g_channel[2].u_regs.u_stage_gate.u_icg, which
# left 22 registers without a clock at sign-off). Each such clone takes its clock from the
# nearest net of the tree builder's ungated buffers, in whichever region, and its registers
# then join that region's balance. Joined to its original's own net (run 014), the clone's
# clock pin read 0.42 ns of slew; to the nearest net of its original's region (run 015), 231
# um away, 0.45 ns, with its registers 90 ps after the rest and 51.6 ps of hold missed at FF.
proc ungated_tree_net { net } {
  while { [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return 0
    }
    if { [regexp {^clock_(north|lane|south)_[0-9]+_[0-9]+$} [$driver getName]] } {
      return 1
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

proc tap_of_net { net } {
  while { [$net getFirstOutput] != "NULL" } {
    if { [regexp {^clock_.+_tap$} [$net getName]] } {
      return [$net getName]
    }
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set input [$driver findITerm CLK]
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] == "NULL" } {
    if { ![regexp {^clone_[0-9]+_(.+)$} [$inst getName] match original_name]
         || [$block findInst $original_name] == "NULL" } {
      utl::error FLW 9431 "clock gate [$inst getName] has no clock and no original to take it from"
    }
    set original_clock [[[$block findInst $original_name] findITerm CLK] getNet]
    set tap [tap_of_net $original_clock]
    lassign [$inst getLocation] clone_x clone_y
    set nearest $original_clock
    set nearest_distance 1e12
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if { ![string match clkbuf_* [$driver getName]] || ![ungated_tree_net $net] } {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr { abs($x - $clone_x) + abs($y - $clone_y) }]
      if { $distance < $nearest_distance } {
        set nearest $net
        set nearest_distance $distance
      }
    }
    [$inst findITerm CLK] connect $nearest
    puts [format "clock gate %s: clock pin joined to %s, %.1f um away (original under %s)" [$inst getName] \
      [$nearest getName] [expr { double($nearest_distance) / $dbu }] $tap]
  }
}

# A second run of the tree builder in one session stops (CTS-0065), so each clone's
# registers get one clock buffer of their own
set cloned 0
foreach name [gated_nets] {
  if { [lsearch -exact $gated_before $name] < 0 } {
    set net [$block findNet $name]
    set loads [llength [$net getITerms]]
    insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -net [get_nets $name] \
      -buffer_name clock_clone -net_name clock_clone_net
    puts "clone $name: [expr { $loads - 1 }] registers behind a buffer"
    incr cloned
  }
}
puts "cloned clock gates: $cloned"
set_propagated_clock [all_clocks]
detailed_placement -max_displacement {30 70}
estimate_parasitics -placement
report_clock_arrivals "as built"

# Slow clock pins
# Leaf clusters that the tree builder stretched along a strip leave a few far registers on a
# long wire. Those over TOP_CLOCK_SLEW_LIMIT get a clock buffer of their own beside them,
# ahead of the balance, which then accounts for its delay.
buffer_slow_clock_pins -placement "as built"

# Leaf balance
# Within a region the registers of a small clock gate come early, and so do the leaves near
# the region's tap. The registers of each early leaf net get buffers of their own in front
# of them, which bring the leaf's mean arrival to within TOP_SKEW_TOLERANCE of the region's
# latest leaf as built. Buffers go in front of the registers and not of the leaf's driver,
# since a driver may also feed a clock gate whose branch is already late. A leaf takes as
# many buffers in a pass as TOP_BALANCE_STEP ps fit into its shortfall.
set leaves [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if { ![[master_of $pin] isBlock] } {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

proc leaf_means { leaves } {
  set means [dict create]
  dict for { leaf pins } $leaves {
    set total 0.0
    foreach pin $pins {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
    }
    dict set means $leaf [expr { $total / [llength $pins] }]
  }
  return $means
}

set net_regions [dict create]
set leaf_regions [dict create]
dict for { leaf pins } $leaves {
  dict set leaf_regions $leaf [region_of_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
}

proc report_leaves { title leaves leaf_regions } {
  set region_means [dict create]
  dict for { leaf mean } [leaf_means $leaves] {
    dict lappend region_means [dict get $leaf_regions $leaf] $mean
  }
  set latest [dict create]
  dict for { region means } $region_means {
    set means [lsort -real $means]
    dict set latest $region [lindex $means end]
    puts [format "%s, region %s: %d leaves, means %.1f to %.1f ps, median %.1f ps" $title $region \
      [llength $means] [lindex $means 0] [lindex $means end] [lindex $means [expr { [llength $means] / 2 }]]]
  }
  return $latest
}

set region_targets [report_leaves "leaves as built" $leaves $leaf_regions]

# Clock gates first
# A gate's registers come TOP_SKEW_TOLERANCE or more before the region's latest leaf as built,
# on the mean of its leaves, so buffers go in front of its clock pin, in passes, until that
# mean reaches the latest leaf. The delay then sits above the gate, whose own clock stays as
# late as its registers allow for its enable check, and fewer buffers sit below it. Leaves
# later than their gate's mean overshoot by at most the spread within the gate's tree.
proc gate_of_leaf { leaf_net } {
  while { [$leaf_net getFirstOutput] != "NULL" } {
    set driver [[$leaf_net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return $driver
    }
    if { ![string match BUF* [[$driver getMaster] getName]] || [string match clock_* [$driver getName]] } {
      return ""
    }
    set leaf_net [[$driver findITerm A] getNet]
  }
  return ""
}

set gate_leaves [dict create]
dict for { leaf pins } $leaves {
  set gate [gate_of_leaf [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
  if { $gate != "" } {
    dict lappend gate_leaves [$gate getName] $leaf
  }
}
set gate_buffers 0
for { set pass 1 } { $pass <= $::env(TOP_BALANCE_PASSES) } { incr pass } {
  set means [leaf_means $leaves]
  set inserted 0
  dict for { gate gated } $gate_leaves {
    set total 0.0
    foreach leaf $gated {
      set total [expr { $total + [dict get $means $leaf] }]
    }
    set gate_mean [expr { $total / [llength $gated] }]
    set shortfall [expr { [dict get $region_targets [dict get $leaf_regions [lindex $gated 0]]] - $gate_mean }]
    if { $shortfall > $::env(TOP_SKEW_TOLERANCE) } {
      set pin [get_pins $gate/CLK]
      set count [expr { max(1, int($shortfall / $::env(TOP_BALANCE_STEP))) }]
      for { set index 0 } { $index < $count } { incr index } {
        insert_buffer -buffer_cell $::env(TOP_BALANCE_BUFFER) -load_pins $pin \
          -location [pin_location $pin] -buffer_name clock_balance -net_name clock_balance_net
      }
      incr inserted $count
    }
  }
  puts [format "gate balance pass %d: %d gates, %d buffers" $pass [dict size $gate_leaves] $inserted]
  if { $inserted == 0 } {
    break
  }
  incr gate_buffers $inserted
  estimate_parasitics -placement
}
puts "gate balance: $gate_buffers buffers in front of [dict size $gate_leaves] clock gates"
estimate_parasitics -placement

set balance_buffers 0
for { set pass 1 } { $pass <= $::env(TOP_BALANCE_PASSES) } { incr pass } {
  set inserted 0
  dict for { leaf mean } [leaf_means $leaves] {
    set shortfall [expr { [dict get $region_targets [dict get $leaf_regions $leaf]] - $mean }]
    if { $shortfall > $::env(TOP_SKEW_TOLERANCE) } {
      set pins [dict get $leaves $leaf]
      set count [expr { max(1, int($shortfall / $::env(TOP_BALANCE_STEP))) }]
      for { set index 0 } { $index < $count } { incr index } {
        insert_buffer -buffer_cell $::env(TOP_BALANCE_BUFFER) -load_pins $pins \
          -location [pins_centroid $pins] -buffer_name clock_balance -net_name clock_balance_net
      }
      incr inserted $count
    }
  }
  puts [format "leaf balance pass %d: %d leaves, %d buffers" $pass [dict size $leaves] $inserted]
  if { $inserted == 0 } {
    break
  }
  incr balance_buffers $inserted
  estimate_parasitics -placement
}
puts "leaf balance: $balance_buffers buffers"
report_leaves "leaves balanced" $leaves $leaf_regions

# Balance through the hierarchy
balance_groups -placement "tree"

report_clock_arrivals "balanced"

# Ring taps
# Each ring's clock pin gets a buffer of its own beside it, fed from the nearest ungated net
# of a region's tree that drives buffers alone and arrives TOP_RING_FEED_MARGIN or more before the target.
# The target is TOP_RING_TAP_LEAD before the mean of the registers that launch the ring's
# inputs, which covers the ring's input hold. Small buffers in front of the ring's own buffer
# then bring its arrival to within TOP_SKEW_TOLERANCE of the target.
proc is_ungated { net } {
  while { [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return 0
    }
    if { [$driver getName] == "clock_root" } {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set feeds {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL"
       || [region_of_net $net] == "" || ![is_ungated $net] } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if { ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffers_only 0
    }
  }
  if { $buffers_only } {
    lappend feeds [list $net [get_property [get_pins [$driver getName]/Y] arrival_max_rise]]
  }
}

set ring_targets [dict create]
foreach iterm $ring_clock_pins {
  set ring [$iterm getInst]
  set cell [get_cells [$ring getName]]
  set launch_total 0.0
  set launch_count 0
  foreach register [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] \
                      -startpoints_only -only_cells -flat] {
    if { [[[sta::sta_to_db_inst $register] getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "is_register_clock==1"] {
      set launch_total [expr { $launch_total + [get_property $pin arrival_max_rise] }]
      incr launch_count
    }
  }
  set launch [expr { $launch_total / $launch_count }]
  set target [expr { $launch - $::env(TOP_RING_TAP_LEAD) }]

  lassign [$iterm getAvgXY] found pin_x pin_y
  set feed ""
  set feed_distance 1e12
  foreach candidate $feeds {
    lassign $candidate net arrival
    if { $arrival > $target - $::env(TOP_RING_FEED_MARGIN) } {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $feed_distance } {
      set feed $net
      set feed_distance $distance
      set feed_arrival $arrival
    }
  }
  $iterm connect $feed
  dict set ring_targets [$ring getName] \
    [list [get_pins -of_objects $cell -filter "is_register_clock==1"] $target]
  puts [format "ring tap %s: launch mean %.1f ps, target %.1f ps, fed from %s at %.1f ps, %.1f um away" \
    [$ring getName] $launch $target [$feed getName] $feed_arrival [expr { double($feed_distance) / $dbu }]]
}
estimate_parasitics -placement
dict for { name entry } $ring_targets {
  lassign $entry ring_pin target
  insert_buffer -buffer_cell $::env(TOP_RING_CLOCK_BUFFER) -load_pins $ring_pin \
    -location [pin_location $ring_pin] -buffer_name ring_clock -net_name ring_clock_net
}
estimate_parasitics -placement

for { set pass 1 } { $pass <= $::env(TOP_BALANCE_PASSES) } { incr pass } {
  set inserted 0
  dict for { name entry } $ring_targets {
    lassign $entry ring_pin target
    set shortfall [expr { $target - [get_property $ring_pin arrival_max_rise] }]
    if { $shortfall > $::env(TOP_SKEW_TOLERANCE) } {
      set driver [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $ring_pin] -filter "direction==output"]]
      set pin [get_pins -of_objects $driver -filter "direction==input"]
      set count [expr { max(1, int($shortfall / $::env(TOP_BALANCE_STEP))) }]
      for { set index 0 } { $index < $count } { incr index } {
        insert_buffer -buffer_cell $::env(TOP_BALANCE_BUFFER) -load_pins $pin \
          -location [pin_location $pin] -buffer_name clock_balance -net_name clock_balance_net
      }
      incr inserted $count
    }
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}
dict for { name entry } $ring_targets {
  lassign $entry ring_pin target
  puts [format "ring clock %s: target %.1f ps, arrival %.1f ps, slew %.1f ps" $name $target \
    [get_property $ring_pin arrival_max_rise] [get_property $ring_pin slew_max]]
}
report_clock_arrivals "balanced and tapped"

# Timing repair at both corners
read_built_constraints
estimate_parasitics -placement
report_corner_slack
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(TOP_SETUP_REPAIR_ITERATIONS) -verbose
repair_hold -placement

# Balance and repair buffers can leave a far register on a long leaf again
buffer_slow_clock_pins -placement "after repair"
detailed_placement -max_displacement {30 70}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals "after repair"
report_corner_slack
# Every register, clock gate, latch, ring and partition clock pin has a clock
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    puts "no clock at [get_full_name $pin]"
    incr unclocked
  }
}
if { $unclocked > 0 } {
  utl::error FLW 9432 "$unclocked register clock pins have no clock after the tree"
}
write_db $::env(RESULTS_DIR)/4_cts.odb
