# Both corners in one session, and clock and slack reports, for the top's stages from the clock tree on
proc load_corners { database } {
  source $::env(PLATFORM_TCL)

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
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
# buffer at the driver would slow that path too. A buffer right at each such endpoint mends
# it, one a pass, where the endpoint's own setup slack allows.
proc mend_hold { parasitics } {
  set mended 0
  for { set pass 1 } { $pass <= $::env(TOP_HOLD_MEND_PASSES) } { incr pass } {
    # A slack query updates timing, which frees the paths, so the endpoints are taken first
    set failing {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
      lappend failing [get_property $path endpoint]
    }
    set endpoints [dict create]
    foreach pin $failing {
      if { [sta::sta_to_db_pin $pin] != "NULL"
           && [get_property $pin slack_max] > $::env(TOP_HOLD_MEND_SETUP) } {
        dict set endpoints [get_full_name $pin] $pin
      }
    }
    puts "hold mending pass $pass: [dict size $endpoints] endpoints"
    if { [dict size $endpoints] == 0 } {
      break
    }
    dict for { name pin } $endpoints {
      insert_buffer -buffer_cell $::env(TOP_HOLD_BUFFER) -load_pins $pin \
        -location [pin_location $pin] -buffer_name hold_mend -net_name hold_mend_net
      incr mended
    }
    estimate_parasitics $parasitics
  }
  puts "hold mending: $mended buffers"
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
