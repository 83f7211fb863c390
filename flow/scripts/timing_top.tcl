# Both corners in one session, and clock and slack reports, for the top's stages from the clock tree on
proc load_corners { database } {
  source $::env(PLATFORM_TCL)

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      # A partition view serves the late paths, and its earliest-arrival twin the early ones
      # (views_min.tcl): with the view alone, hold out of the partitions was timed from their
      # latest launch, up to 160 ps late on run 022
      if { [regexp {^(.*/dmap_chan_[A-Z]+)\.lib$} $library match stem] } {
        read_liberty -corner $corner -max $library
        read_liberty -corner $corner -min ${stem}_min.lib
      } else {
        read_liberty -corner $corner $library
      }
    }
  }

  read_db $::env(RESULTS_DIR)/$database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Constraints as signed off
# The port delays count from the mean clock arrival once the tree is built, so the SDC is
# read again then, and the test inputs are freed once more for repair.
proc read_built_constraints { } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  free_test_inputs
}

proc pin_location { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

proc master_of { pin } {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
}

# Partition insertion delay
# The partition's views publish the latency from its clock pin to its earliest and latest
# registers as min_clock_tree_path and max_clock_tree_path, which OpenSTA does not add to the
# pin's arrival. They are read from the view of each corner.
proc chan_insertion { corner } {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if { [string match *dmap_chan_* [file tail $library]] } {
      set stream [open $library]
      set text [read $stream]
      close $stream
      set insertion {}
      foreach kind { min max } {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
        if { ![regexp $pattern $text match value] } {
          utl::error FLW 9401 "$library has no ${kind}_clock_tree_path"
        }
        lappend insertion $value
      }
      return $insertion
    }
  }
  utl::error FLW 9402 "no dmap_chan view among the $corner libraries"
}

# Arrivals through the hierarchy
# Each partition's registers are taken as its clock pin's arrival plus the middle of the
# published insertion range. The arrivals are the late ones of the slow corner, derate
# included.
proc chan_arrivals { corner } {
  lassign [chan_insertion $corner] earliest latest
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */clk] {
    if { [[master_of $pin] getName] == "dmap_chan" } {
      dict set arrivals [get_full_name $pin] \
        [expr { [get_property $pin arrival_max_rise] + ($earliest + $latest) / 2.0 }]
    }
  }
  return $arrivals
}

# Hold repair
# repair_timing -hold puts its buffers at a driver where it can, and on run 013 a 127 ps hold
# buffer on llr3_ready's shared net also delayed the LLR skid's clock-gate enable, whose gate
# is clocked early: -77.4 ps of setup after routing. The nets of the clock-gate enables'
# fan-in, TOP_ENABLE_CONE_LEVELS cells deep, are therefore held back from it, and the
# endpoints behind them that still miss get a buffer in front of their own pin afterwards.
proc gate_enable_nets { } {
  set nets {}
  set pins [get_fanin -to [get_pins */ENA] -flat -levels $::env(TOP_ENABLE_CONE_LEVELS)]
  foreach net [get_nets -of_objects $pins] {
    set db_net [sta::sta_to_db_net $net]
    if { $db_net != "NULL" && [$db_net getSigType] == "SIGNAL" } {
      lappend nets $net
    }
  }
  return $nets
}

proc repair_hold { parasitics } {
  set held [gate_enable_nets]
  set_dont_touch $held
  puts "hold repair: [llength $held] nets of clock-gate enable cones held back"
  # Hold repair may take the kit's hold buffers, which the platform's *xp* pattern bars. It
  # stops with RSZ-0060 once its share of buffers is used, and the endpoints that it leaves
  # are mended one by one.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  catch { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose }
  unset_dont_touch $held
  mend_hold $parasitics
}

# Hold mending
# repair_timing -hold leaves endpoints whose driver also feeds a failing setup path, since a
# buffer at the driver would slow that path too. Each such endpoint's worst hold path gets a
# buffer in front of the input pin along it with the most setup slack, one a pass, where that
# slack allows. On run 018 the endpoint's own pin had 20 ps of setup (a long reset path into
# the same gate), while the gate input that the port drives had 142 ps.
proc path_inputs { path } {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if { [sta::sta_to_db_pin $pin] != "NULL" && [get_property $pin direction] == "input"
         && ![get_property $pin is_register_clock] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Paths from the input ports are mended to TOP_PORT_HOLD_MARGIN. Their input delays count
# from the register nearest the clock's mean arrival (at_mean_arrival in the SDC), and
# sign-off's timer counts the partitions' and rings' clock pins into that mean where an
# OpenROAD session leaves hard blocks out, so sign-off's reference sits earlier: on run 020 at
# FF, 405.6 ps (g_channel[0].u_ports.u_llr_skid.out_data[51]) against 420.7 ps
# (g_channel[3].u_dist.ring_write_word[0]) in a session of the flow, and eq3_valid's hold
# read -22.0 ps at sign-off against -7.0 ps here (runs/021-closure.rst).
proc mend_hold { parasitics } {
  mend_hold_paths $parasitics $::env(HOLD_SLACK_MARGIN) {}
  mend_hold_paths $parasitics $::env(TOP_PORT_HOLD_MARGIN) [all_inputs -no_clocks]
}

proc mend_hold_paths { parasitics margin from } {
  set mended 0
  for { set pass 1 } { $pass <= $::env(TOP_HOLD_MEND_PASSES) } { incr pass } {
    # A slack query updates timing, which frees the paths, so their pins are taken first
    set path_pins {}
    set options [list -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $margin]
    if { [llength $from] > 0 } {
      lappend options -from $from
    }
    foreach path [find_timing_paths {*}$options] {
      lappend path_pins [path_inputs $path]
    }
    set pins [dict create]
    foreach candidates $path_pins {
      set best ""
      set best_slack -1e12
      foreach pin $candidates {
        set slack [get_property $pin slack_max]
        if { $slack > $best_slack } {
          set best $pin
          set best_slack $slack
        }
      }
      if { $best != "" && $best_slack > $::env(TOP_HOLD_MEND_SETUP) } {
        dict set pins [get_full_name $best] $best
      }
    }
    puts "hold mending pass $pass to $margin ps: [llength $path_pins] endpoints, [dict size $pins] pins"
    if { [dict size $pins] == 0 } {
      break
    }
    dict for { name pin } $pins {
      insert_buffer -buffer_cell $::env(TOP_HOLD_BUFFER) -load_pins $pin \
        -location [pin_location $pin] -buffer_name hold_mend -net_name hold_mend_net
      incr mended
    }
    estimate_parasitics $parasitics
  }
  puts "hold mending to $margin ps: $mended buffers"
}

# Clock arrivals at the top's clk registers, the rings and the partitions
# Skew through the hierarchy is the spread of the top's registers and the partitions'
# registers together, the rings aside, since their taps are early on purpose. Slew counts
# over clk and reg_clk.
proc report_clock_arrivals { title } {
  set registers {}
  set rings {}
  set slew 0.0
  set slew_pin ""
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [master_of $pin]
    if { [$master getName] == "dmap_chan" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [$master isBlock] } {
      lappend rings $arrival
    } else {
      lappend registers $arrival
    }
  }
  set over 0
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $slew } {
      set slew [get_property $pin slew_max]
      set slew_pin [get_full_name $pin]
    }
    if { [get_property $pin slew_max] > $::env(TOP_CLOCK_SLEW_LIMIT) } {
      incr over
    }
  }
  set registers [lsort -real $registers]
  set total 0.0
  foreach arrival $registers {
    set total [expr { $total + $arrival }]
  }
  set mean [expr { $total / [llength $registers] }]
  puts [format "clock %s: registers %d, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $title [llength $registers] [lindex $registers 0] [lindex $registers end] $mean \
    [expr { [lindex $registers end] - [lindex $registers 0] }]]
  puts [format "clock %s: worst slew at a register clock pin %.1f ps (%s), %d pins over %.0f ps" \
    $title $slew $slew_pin $over $::env(TOP_CLOCK_SLEW_LIMIT)]
  if { [llength $rings] > 0 } {
    set rings [lsort -real $rings]
    puts [format "clock %s: rings %d, arrival %.1f to %.1f ps" $title [llength $rings] \
      [lindex $rings 0] [lindex $rings end]]
  }

  dict for { pin arrival } [chan_arrivals slow] {
    puts [format "clock %s: %s registers at %.1f ps" $title $pin $arrival]
  }

  # The skew and latency with internal latency count each partition's latest register
  foreach corner $::env(CORNERS) {
    puts "clock $title, corner $corner:"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
  }
}

proc report_corner_slack { } {
  foreach corner $::env(CORNERS) {
    puts "slack, corner $corner:"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end
    set scene [sta::find_scene $corner]
    puts [format "corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }] [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

proc pins_centroid { pins } {
  set total_x 0.0
  set total_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set total_x [expr { $total_x + $x }]
    set total_y [expr { $total_y + $y }]
  }
  return [list [expr { $total_x / [llength $pins] }] [expr { $total_y / [llength $pins] }]]
}

# Slow clock pins
# Each leaf net's pins over TOP_CLOCK_SLEW_LIMIT are split into clusters of pins within
# TOP_CLOCK_SLEW_RADIUS of each other, and each cluster gets a clock buffer at its centre.
# One buffer for a whole net stood between pins on both sides of a ring macro on run 018,
# 55 um from the latches that it was meant for.
proc buffer_slow_clock_pins { parasitics title } {
  set slow_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $::env(TOP_CLOCK_SLEW_LIMIT) && ![[master_of $pin] isBlock] } {
      dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set buffers 0
  dict for { net pins } $slow_pins {
    while { [llength $pins] > 0 } {
      lassign [pin_location [lindex $pins 0]] seed_x seed_y
      set cluster {}
      set rest {}
      foreach pin $pins {
        lassign [pin_location $pin] x y
        if { abs($x - $seed_x) + abs($y - $seed_y) <= $::env(TOP_CLOCK_SLEW_RADIUS) } {
          lappend cluster $pin
        } else {
          lappend rest $pin
        }
      }
      insert_buffer -buffer_cell $::env(TOP_CLOCK_BUFFER) -load_pins $cluster \
        -location [pins_centroid $cluster] -buffer_name clock_slew -net_name clock_slew_net
      incr buffers
      set pins $rest
    }
  }
  puts "slow clock pins $title: [dict size $slow_pins] leaf nets, $buffers buffers"
  estimate_parasitics $parasitics
}

# Region of a clock net: the tap or trunk repeater that it hangs from
proc region_of_net { net } {
  if { ![info exists ::net_regions] } {
    set ::net_regions [dict create]
  }
  if { [dict exists $::net_regions $net] } {
    return [dict get $::net_regions $net]
  }
  set region ""
  if { [regexp {^clock_(.+)_tap$} [$net getName] match name] } {
    set region $name
  } elseif { [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { [regexp {clock_((north|lane|south)_[0-9]+)_[0-9]+$} [$driver getName] match name] } {
      dict set ::net_regions $net $name
      return $name
    }
    set input [$driver findITerm A]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set input [$driver findITerm CLK]
    }
    if { $input != "NULL" && [$input getNet] != "NULL" } {
      set region [region_of_net [$input getNet]]
    }
  }
  dict set ::net_regions $net $region
  return $region
}

# Balance through the hierarchy
# Each region's registers, and each partition's registers at its pin's arrival plus the
# middle of its published insertion, are brought to within TOP_SKEW_TOLERANCE of the latest
# of them, by buffers in front of the region's tap or the partition's clock pin. A group
# takes as many buffers in a pass as TOP_BALANCE_STEP ps fit into its shortfall.
proc group_means { } {
  set totals [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [[master_of $pin] isBlock] } {
      continue
    }
    set region [region_of_net [[sta::sta_to_db_pin $pin] getNet]]
    if { $region != "" } {
      dict incr counts $region
      if { ![dict exists $totals $region] } {
        dict set totals $region 0.0
      }
      dict set totals $region [expr { [dict get $totals $region] + [get_property $pin arrival_max_rise] }]
    }
  }
  set means [dict create]
  dict for { group total } $totals {
    dict set means $group [expr { $total / [dict get $counts $group] }]
  }
  # A partition counts TOP_CHAN_CLOCK_LEAD late, so that the balance leaves its registers
  # that much ahead of the top's (see the top's configuration for the reason)
  dict for { pin arrival } [chan_arrivals slow] {
    dict set means $pin [expr { $arrival + $::env(TOP_CHAN_CLOCK_LEAD) }]
  }
  return $means
}

proc balance_groups { parasitics title } {
  # The tree builder may clone a region's last repeater, and the clones take the same buffers
  set group_heads [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [regexp {^clock_(.+)_tap$} [$net getName] match region] } {
      set driver_name [[[$net getFirstOutput] getInst] getName]
      set pins {}
      foreach inst [[ord::get_db_block] getInsts] {
        if { [$inst getName] == $driver_name || [string match clone_*_$driver_name [$inst getName]] } {
          lappend pins [get_pins [$inst getName]/A]
        }
      }
      dict set group_heads $region $pins
    }
  }
  foreach partition [instances_of dmap_chan] {
    dict set group_heads [$partition getName]/clk [list [get_pins [$partition getName]/clk]]
  }

  set means [group_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set balance_buffers 0
  for { set pass 1 } { $pass <= $::env(TOP_BALANCE_PASSES) } { incr pass } {
    set inserted 0
    dict for { group mean } $means {
      set shortfall [expr { $target - $mean }]
      if { $shortfall > $::env(TOP_SKEW_TOLERANCE) } {
        set count [expr { max(1, int($shortfall / $::env(TOP_BALANCE_STEP))) }]
        foreach pin [dict get $group_heads $group] {
          for { set index 0 } { $index < $count } { incr index } {
            insert_buffer -buffer_cell $::env(TOP_BALANCE_BUFFER) -load_pins $pin \
              -location [pin_location $pin] -buffer_name clock_balance -net_name clock_balance_net
          }
        }
        incr inserted $count
      }
    }
    puts [format "group balance %s, pass %d: %d groups to %.1f ps, %d buffers" $title $pass \
      [dict size $means] $target $inserted]
    if { $inserted == 0 } {
      break
    }
    incr balance_buffers $inserted
    estimate_parasitics $parasitics
    set means [group_means]
  }
  dict for { group mean } $means {
    puts [format "group %s, %s: mean %.1f ps (partitions with their lead added)" $title $group $mean]
  }
  puts "group balance $title: $balance_buffers buffers"
}
