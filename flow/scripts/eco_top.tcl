# dmap_top clock and timing ECO on the routed database, with extracted parasitics
#
# The tree is balanced on estimated parasitics, and after routing the regions' and the
# partitions' clocks come apart again: run 014 read 113 ps of register skew after extraction
# against 58 ps at the tree, lane_0 at 685 ps and lane_3 at 617 ps on their means. Every
# change here is a threshold swap: a cell's R, L and SL forms have one outline, one set of pins
# and one set of obstructions, so a swap leaves each routed wire valid and needs no routing.
#   1. Clock groups: each region's own repeater chain from the root to its tap, and each
#      partition's chain to its clock pin, is made slower (L to R) or faster (L to SL) until
#      the group's mean arrival lies within TOP_ECO_CLOCK_TOLERANCE of its target: the mean
#      of the top's registers, and TOP_CHAN_CLOCK_LEAD before it for a partition.
#   2. Leaves: the buffers that drive one leaf alone are swapped alike, so that each leaf's
#      mean comes within the tolerance of the same target.
#   3. Useful skew: clock cells above a setup miss's capture take slower forms where the
#      registers and gates below keep their hold and setup (eco_skew.tcl).
#   4. Data paths: cells on failing setup paths go to SL, as in the partition's ECO, where
#      their output keeps TOP_ECO_HOLD_GUARD of hold slack; cells on failing hold paths go
#      from SL or L to the slower form where their output keeps TOP_ECO_SETUP_GUARD of setup
#      slack.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
load_corners 5_2_route.odb
read_built_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Parasitics as routed, extracted in a session of their own (eco_extract_top.tcl); see
# eco_chan.tcl for the worst slacks of -1.5 to -2 ns that these sessions print, cause not found
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
# The port budgets count from the mean clock arrival, which moves with the parasitics
read_built_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
report_clock_arrivals "routed"
report_corner_slack

# Threshold forms, slowest first
set flavors { R L SL }
proc flavor_of { master_name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master_name match flavor] } {
    return $flavor
  }
  return ""
}

# The next form of a cell towards slower (-1) or faster (+1), or "" at the end of the range
proc twin { inst direction } {
  set name [[$inst getMaster] getName]
  set flavor [flavor_of $name]
  if { $flavor == "" } {
    return ""
  }
  set index [expr { [lsearch -exact $::flavors $flavor] + $direction }]
  if { $index < 0 || $index >= [llength $::flavors] } {
    return ""
  }
  regsub {(R|L|SL)$} $name [lindex $::flavors $index] twin_name
  if { [$::db findMaster $twin_name] == "NULL" || [get_lib_cells -quiet */$twin_name] == "" } {
    return ""
  }
  return $twin_name
}

proc swap { inst direction } {
  set twin_name [twin $inst $direction]
  if { $twin_name == "" } {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $twin_name
  return 1
}

# The cells that drive a net and the nets above it, up to the clock root or a cell that also
# drives other branches, nearest the net first
proc own_chain { net { stop_at_fanout 0 } } {
  set cells {}
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { [$driver getName] == "clock_root" || [string match ICG* [[$driver getMaster] getName]] } {
      break
    }
    lappend cells $driver
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
    if { $stop_at_fanout && $net != "NULL" } {
      set sinks 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr sinks
        }
      }
      if { $sinks > 1 } {
        break
      }
    }
  }
  return $cells
}

proc region_of_pin { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set guard 0
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" && $guard < 100 } {
    incr guard
    if { [regexp {^clock_(.+)_tap$} [$net getName] match region] } {
      return $region
    }
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set input [$driver findITerm CLK]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers of the top by region and by leaf, rings and partitions aside
set region_pins [dict create]
set leaf_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if { [[master_of $pin] isBlock] } {
    continue
  }
  set region [region_of_pin $pin]
  if { $region != "" } {
    dict lappend region_pins $region $pin
    dict lappend leaf_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc top_mean { } {
  set all {}
  dict for { region pins } $::region_pins {
    lappend all {*}$pins
  }
  return [mean_arrival $all]
}

# Clock groups and their own chains
set group_chains [dict create]
dict for { region pins } $region_pins {
  dict set group_chains $region [own_chain [$block findNet clock_${region}_tap]]
}
foreach partition [instances_of dmap_chan] {
  dict set group_chains [$partition getName]/clk [own_chain [[$partition findITerm clk] getNet]]
}
set swapped_clock 0
set tolerance $::env(TOP_ECO_CLOCK_TOLERANCE)
for { set pass 1 } { $pass <= $::env(TOP_ECO_PASSES) } { incr pass } {
  set target [top_mean]
  set chan_means [chan_arrivals slow]
  set changed 0
  dict for { group cells } $group_chains {
    if { [dict exists $chan_means $group] } {
      set deviation [expr { [dict get $chan_means $group] - ($target - $::env(TOP_CHAN_CLOCK_LEAD)) }]
    } else {
      set deviation [expr { [mean_arrival [dict get $region_pins $group]] - $target }]
    }
    if { abs($deviation) <= $tolerance } {
      continue
    }
    # A late group gets faster cells, an early one slower; each swap moves a chain cell by
    # about TOP_ECO_CLOCK_STEP
    set direction [expr { $deviation > 0 ? 1 : -1 }]
    set wanted [expr { max(1, int(abs($deviation) / $::env(TOP_ECO_CLOCK_STEP))) }]
    foreach inst $cells {
      if { $wanted == 0 } {
        break
      }
      if { [swap $inst $direction] } {
        incr wanted -1
        incr changed
      }
    }
  }
  puts [format "clock ECO pass %d: target %.1f ps, %d chain cells swapped" $pass $target $changed]
  if { $changed == 0 } {
    break
  }
  incr swapped_clock $changed
}
set target [top_mean]
dict for { group pins } $region_pins {
  puts [format "clock ECO group %s: mean %.1f ps, target %.1f ps" $group [mean_arrival $pins] $target]
}
dict for { pin arrival } [chan_arrivals slow] {
  puts [format "clock ECO group %s: registers at %.1f ps, target %.1f ps" $pin $arrival \
    [expr { $target - $::env(TOP_CHAN_CLOCK_LEAD) }]]
}

# Clock pins over TOP_ECO_CLOCK_SLEW at the slow corner get a faster driver, ahead of the
# leaf balance, which then accounts for it (sign-off holds clock pins to 60 ps at TT)
set slew_swaps 0
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] > $::env(TOP_ECO_CLOCK_SLEW) && ![[master_of $pin] isBlock] } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
      incr slew_swaps [swap [[$net getFirstOutput] getInst] 1]
    }
  }
}
puts "clock ECO: $slew_swaps drivers of slow clock pins swapped to a faster form"

# Leaves and the buffers that drive each of them alone
set leaf_chains [dict create]
dict for { leaf pins } $leaf_pins {
  set chain [own_chain [$block findNet $leaf] 1]
  if { [llength $chain] > 0 } {
    dict set leaf_chains $leaf $chain
  }
}
for { set pass 1 } { $pass <= $::env(TOP_ECO_PASSES) } { incr pass } {
  set target [top_mean]
  set changed 0
  dict for { leaf cells } $leaf_chains {
    set deviation [expr { [mean_arrival [dict get $leaf_pins $leaf]] - $target }]
    if { abs($deviation) <= $tolerance } {
      continue
    }
    set direction [expr { $deviation > 0 ? 1 : -1 }]
    set wanted [expr { max(1, int(abs($deviation) / $::env(TOP_ECO_CLOCK_STEP))) }]
    foreach inst $cells {
      if { $wanted == 0 } {
        break
      }
      if { [swap $inst $direction] } {
        incr wanted -1
        incr changed
      }
    }
  }
  puts [format "leaf ECO pass %d: target %.1f ps, %d leaf cells swapped" $pass $target $changed]
  if { $changed == 0 } {
    break
  }
  incr swapped_clock $changed
}
puts "clock ECO: $swapped_clock clock cells swapped"

# The port budgets follow the new mean arrival
read_built_constraints
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
report_clock_arrivals "after the clock ECO"
report_corner_slack

# Useful skew (eco_skew.tcl): run 020's last setup misses were clock-gate enables fed late
# from a partition output (u_chan3/in_ready into the live-bin FIFO's entry gates), whose
# cells were SLVT already; a later clock at the gate and its registers is what is left
source [file join [file dirname [info script]] eco_skew.tcl]
# Inputs with TOP_HOLD_MEND_SETUP of setup to spare may go TOP_ECO_SKEW_HOLD_CREDIT under
# the hold floor, since eco_hold_route_top.tcl then buffers each input that still misses
useful_skew $::env(TOP_ECO_SKEW_PASSES) $::env(TOP_ECO_SKEW_HOLD) $::env(TOP_ECO_SKEW_SETUP) \
  $::env(TOP_ECO_SKEW_SINKS) $::env(TOP_ECO_SKEW_HOLD_CREDIT) $::env(TOP_HOLD_MEND_SETUP)
report_corner_slack

# Data paths (drives_clock is eco_skew.tcl's)
proc path_cells { paths } {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if { $inst != "NULL" && ![[$inst getMaster] isBlock] && ![drives_clock $inst] } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

proc output_slack { name kind } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set worst [expr { min($worst, [get_property $pin $kind]) }]
  }
  return $worst
}

set swapped_data 0
for { set pass 1 } { $pass <= $::env(TOP_ECO_PASSES) } { incr pass } {
  # A slack query updates timing, which frees the paths, so the cells are taken first
  set setup_cells [path_cells [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                                 -endpoint_path_count 1 -slack_max 0]]
  set hold_cells [path_cells [find_timing_paths -path_delay min -group_path_count 5000 \
                                -endpoint_path_count 1 -slack_max 0]]
  set faster {}
  dict for { name inst } $setup_cells {
    if { [twin $inst 1] != "" && [output_slack $name slack_min] > $::env(TOP_ECO_HOLD_GUARD) } {
      lappend faster $inst
    }
  }
  set slower {}
  dict for { name inst } $hold_cells {
    if { ![dict exists $setup_cells $name] && [twin $inst -1] != ""
         && [output_slack $name slack_max] > $::env(TOP_ECO_SETUP_GUARD) } {
      lappend slower $inst
    }
  }
  puts [format "data ECO pass %d: %d cells to SL, %d cells slower, WNS %.1f ps, hold WNS %.1f ps" $pass \
    [llength $faster] [llength $slower] [worst_slack -max] [worst_slack -min]]
  if { [llength $faster] + [llength $slower] == 0 } {
    break
  }
  foreach inst $faster {
    incr swapped_data [swap $inst 1]
  }
  foreach inst $slower {
    incr swapped_data [swap $inst -1]
  }
}
puts "data ECO: $swapped_data cells swapped"
report_clock_arrivals "after the ECO"
report_corner_slack

# Swap list
# Extraction drops the router's patches from the database in memory, so the swaps are
# written out and applied to the routed database in a session of their own
set swap_stream [open $::env(RESULTS_DIR)/5_3_eco_swaps.tcl w]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $routed_masters [$inst getName]]
       && [dict get $routed_masters [$inst getName]] ne $master } {
    puts $swap_stream [list swap_master [$inst getName] $master]
    incr swaps
  }
}
close $swap_stream
puts "eco: $swaps cells in the swap list"
