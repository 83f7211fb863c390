# dmap_top setup touch-up on the routed database after the hold ECO and the route repair:
# cells on paths that miss setup at the slow corner by less than 8 ps take their SLVT form
# where their output keeps 5 ps of hold slack, and clock gates whose enable misses by less
# than that take a faster threshold. A threshold swap keeps every wire.
#
# The guard is 8 ps because sign-off counts the port budgets from its own reference
# register, which counts the hard blocks' clock pins into the mean: at a guard of 3 ps run
# 022 left dec0_tag[11] into g_channel[0].u_ports.stage[23]/D at +5.3 ps here and -0.52 ps
# at sign-off.
#
# Run 022's top ECO left -1.5 ps at SS on u_chan2/scan_in[3], behind the top's own scan
# lockup latch, with hold at +8.0 ps (SS) and +0.1 ps (FF). The SDC is read after the
# parasitics, so that the port budgets count from the register that sign-off picks as
# their reference, as in the partition's touch-up (eco_touchup_chan.tcl).
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]
set guard 8.0
set hold_floor 5.0
load_corners 5_5_repair.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_touchup.spef
}
read_built_constraints
report_corner_slack

proc slvt_form { master_name } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem] } {
    return ${stem}SL
  }
  return ""
}

# Launch clocks of the lockup latches
# Run 022's misses are launched by lockup latches (scan_lockup_3_u_chan2 into
# u_chan2/scan_in[3]) at the falling edge, through branches whose last balance buffers the
# clock ECO had slowed to RVT. A clock buffer in the last three levels above such a latch
# takes its SLVT form, nearest the latch first, if the miss gains, every register or latch
# below it keeps 3 ps of setup on its data inputs (it now captures earlier) and every load of
# their outputs keeps the hold floor (they now launch earlier); otherwise it is put back.
proc clock_sinks { inst } {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set load [$iterm getInst]
    if { [regexp {^BUF} [[$load getMaster] getName]] } {
      set sinks [concat $sinks [clock_sinks $load]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc branch_clean { sinks setup_guard hold_floor } {
  foreach sink $sinks {
    # An odb name keeps its escapes, which serve as the pattern
    set cell [get_cells [$sink getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if { [get_property $pin is_clock] } {
        continue
      }
      set slack [get_property $pin slack_max]
      if { $slack != "INF" && $slack < $setup_guard } {
        set ::branch_lost [format "setup %.1f ps at %s" $slack [get_full_name $pin]]
        return 0
      }
    }
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set slack [get_property $load slack_min]
        if { $slack != "INF" && $slack < $hold_floor } {
          set ::branch_lost [format "hold %.1f ps at %s" $slack [get_full_name $load]]
          return 0
        }
      }
    }
  }
  return 1
}

# The misses are listed first, since a swap updates the timing and frees the paths
set misses {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
                -endpoint_path_count 1 -slack_max 0] {
  lappend misses [list [get_property $path endpoint] [get_property $path startpoint]]
}
set latch_swaps 0
foreach miss $misses {
  lassign $miss endpoint startpoint
  set start [sta::sta_to_db_inst [get_cells -of_objects $startpoint]]
  puts "touch-up: miss at [get_full_name $endpoint] from [get_full_name $startpoint]"
  if { $start == "NULL" || ![string match DLL* [[$start getMaster] getName]] } {
    continue
  }
  set driver [[[$start findITerm CLK] getNet] getFirstOutput]
  for { set level 0 } { $level < 3 && $driver != "NULL"
                        && [get_property $endpoint slack_max] < $guard } { incr level } {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { ![regexp {^BUF} $master] } {
      puts "touch-up: [$cell getName] ($master) above [$start getName] is no buffer"
      break
    }
    set twin [slvt_form $master]
    if { $twin != "" } {
      set sinks [clock_sinks $cell]
      set before [get_property $endpoint slack_max]
      replace_cell [get_cells [$cell getName]] $twin
      set after [get_property $endpoint slack_max]
      set clean [branch_clean $sinks $guard $hold_floor]
      puts [format "touch-up: trying %s %s to %s above %s (%d cells below): %.1f to %.1f ps, %s" \
        [$cell getName] $master $twin [$start getName] [llength $sinks] $before $after \
        [expr { $clean ? "margins kept" : "a margin lost" }]]
      if { $after > $before && $clean } {
        incr latch_swaps
      } else {
        replace_cell [get_cells [$cell getName]] $master
      }
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
}
puts "touch-up: $latch_swaps clock buffers above lockup latches to SLVT"

# Late registers through the hierarchy
# The requirements hold the clk registers of both levels within 100 ps. Run 022 spread over
# 117.6 ps at SS in flat timing: nine of channel 0's LLR skid registers were reached at
# 799.8 ps, behind a slew buffer (clock_slew5900) under the skid's clock gate, against 682.2
# ps for u_chan3's earliest register. The earliest partition register is taken as its clock
# pin's late arrival plus the view's min_clock_tree_path, an early latency without derate,
# times TOP_CHAN_INSERTION_SCALE (the late over the early derate); each top register later than that
# plus TOP_HIERARCHY_SPREAD less TOP_SPREAD_GUARD has the clock cells above it, nearest first,
# buffers and clock gates up to TOP_SPREAD_LEVELS deep, take their SLVT form where it gains,
# every register and clock gate below keeps the setup guard on its data inputs and every load
# of their outputs keeps the hold floor; otherwise the cell is put back. Run 023b counted the
# registers alone: clock_balance6018, above channel 0's skid gate, went to SLVT and sign-off
# then read llr0_ready into that gate's ENA at -0.77 ps of setup at SS.
proc clock_leaves { inst } {
  set master [[$inst getMaster] getName]
  set output [expr { [regexp {^ICG} $master] ? "GCLK" : "Y" }]
  set leaves {}
  set iterm [$inst findITerm $output]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return $leaves
  }
  foreach load [[$iterm getNet] getITerms] {
    if { [$load getIoType] != "INPUT" } {
      continue
    }
    set cell [$load getInst]
    set load_master [[$cell getMaster] getName]
    if { [regexp {^ICG} $load_master] } {
      # A gate below captures its enable on this clock, so it keeps the setup guard too
      lappend leaves $cell
    }
    if { [regexp {^(BUF|ICG)} $load_master] } {
      set leaves [concat $leaves [clock_leaves $cell]]
    } else {
      lappend leaves $cell
    }
  }
  return $leaves
}

proc clock_input { inst } {
  return [expr { [regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A" }]
}

lassign [chan_insertion slow] chan_earliest chan_latest
set hierarchy_earliest 1e9
foreach pin [get_pins -hierarchical */clk] {
  if { [[master_of $pin] getName] == "dmap_chan" } {
    set hierarchy_earliest [expr { min($hierarchy_earliest, [get_property $pin arrival_max_rise]
                                       + $chan_earliest * $::env(TOP_CHAN_INSERTION_SCALE)) }]
  }
}
set spread_limit [expr { $hierarchy_earliest + $::env(TOP_HIERARCHY_SPREAD) - $::env(TOP_SPREAD_GUARD) }]
proc late_registers { limit } {
  set late {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { $inst == "NULL" || [[$inst getMaster] isBlock] || [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && $arrival > $limit } {
      lappend late [list $arrival [$inst getName] [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 -decreasing $late]
}
set late [late_registers $spread_limit]
puts [format "touch-up: earliest partition register %.1f ps, limit %.1f ps, %d top registers later" \
  $hierarchy_earliest $spread_limit [llength $late]]
if { [llength $late] > 0 } {
  puts [format "touch-up: latest %s at %.1f ps" [lindex $late 0 1] [lindex $late 0 0]]
}
set spread_swaps 0
set tried [dict create]
foreach entry $late {
  lassign $entry arrival name clock_pin_name
  set clock_pin [get_pins [string map {[ \\[ ] \\]} $clock_pin_name]]
  if { [get_property $clock_pin arrival_max_rise] <= $spread_limit } {
    continue
  }
  set inst [[ord::get_db_block] findInst $name]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  for { set level 0 } { $level < $::env(TOP_SPREAD_LEVELS) && $driver != "NULL"
                        && [get_property $clock_pin arrival_max_rise] > $spread_limit } { incr level } {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { ![regexp {^(BUF|ICG)} $master] } {
      break
    }
    set twin [slvt_form $master]
    if { $twin != "" && ![dict exists $tried [$cell getName]] } {
      dict set tried [$cell getName] 1
      set leaves [clock_leaves $cell]
      set before [get_property $clock_pin arrival_max_rise]
      replace_cell [get_cells [$cell getName]] $twin
      set after [get_property $clock_pin arrival_max_rise]
      set clean [branch_clean $leaves $guard $hold_floor]
      puts [format "touch-up: trying %s %s to %s above %s (%d cells below): %.1f to %.1f ps, %s" \
        [$cell getName] $master $twin $name [llength $leaves] $before $after \
        [expr { $clean ? "margins kept" : "lost $::branch_lost" }]]
      if { $after < $before && $clean } {
        incr spread_swaps
      } else {
        replace_cell [get_cells [$cell getName]] $master
      }
    }
    set driver [[[$cell findITerm [clock_input $cell]] getNet] getFirstOutput]
  }
}
set late [late_registers $spread_limit]
puts "touch-up: $spread_swaps clock cells to SLVT for the spread, [llength $late] top registers still later than the limit"
if { [llength $late] > 0 } {
  puts [format "touch-up: latest %s at %.1f ps" [lindex $late 0 1] [lindex $late 0 0]]
}

# Clock gates at the misses
# The live FIFOs' entry gates are ICGx1 in RVT, whose enable setup at SS is about 66 ps, and
# their enables wait on the partitions' in_ready: run 028's top missed there by up to 13.8 ps
# with every gate on the path already SLVT. A gate whose enable misses by less than the guard
# takes its SLVT form, or else its LVT form, where the enable gains and every register and
# gate below keeps the setup guard on its data inputs and the hold floor on the loads of its
# outputs (its gated clock now comes earlier), and its own inputs keep the hold floor or what
# they had. Where neither form keeps them, each is tried again with the first buffer below the
# gate in its slower form. Otherwise the gate is put back.
proc faster_forms { master_name } {
  if { [regexp {^(.*_ASAP7_75t_)R$} $master_name -> stem] } {
    return [list ${stem}SL ${stem}L]
  }
  if { [regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem] } {
    return [list ${stem}SL]
  }
  return {}
}
# The one buffer that a gate's clock output drives, or NULL
proc gated_buffer { gate } {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]] } {
    return "NULL"
  }
  return [lindex $loads 0]
}
# A swap moves the hold of the scan paths between gates: a gate that each entry's scan
# path crosses into captures later or earlier once its neighbour has been swapped. Run
# 030 tried channel 2's entry 14 gate while entry 0's was still RVT, read 2.1 ps of hold at
# entry 0's SI from entry 14 and kept the LVT form at -2.1 ps; with entry 0 in SLVT the
# SLVT form gave +8.3 ps and 11.2 ps of that hold. So the gates are tried again in a
# second pass, from their new forms, while any swap in the first pass was kept.
set gate_swaps_total 0
for { set gate_pass 1 } { $gate_pass <= 2 } { incr gate_pass } {
  set gate_misses {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $guard] {
    set endpoint [get_property $path endpoint]
    set gate [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if { $gate != "NULL" && [string match ICG* [[$gate getMaster] getName]]
         && [get_property $endpoint lib_pin_name] == "ENA" } {
      lappend gate_misses [list [get_full_name $endpoint] $gate]
    }
  }
  set gate_swaps 0
  foreach miss $gate_misses {
    lassign $miss endpoint_name gate
    set endpoint [get_pins [string map {[ \\[ ] \\]} $endpoint_name]]
    set master [[$gate getMaster] getName]
    set leaves [clock_leaves $gate]
    set before [get_property $endpoint slack_max]
    if { $before >= $guard } {
      continue
    }
    set hold_before [input_hold_slack [$gate getName]]
    set kept ""
    foreach twin [faster_forms $master] {
      replace_cell [get_cells [$gate getName]] $twin
      set after [get_property $endpoint slack_max]
      set clean [branch_clean $leaves $guard $hold_floor]
      if { $clean && [input_hold_slack [$gate getName]] < min($hold_before, $hold_floor) } {
        set clean 0
        set ::branch_lost [format "hold %.1f ps at its own inputs" [input_hold_slack [$gate getName]]]
      }
      puts [format "touch-up: trying gate %s %s to %s (%d cells below): %.1f to %.1f ps, %s" \
        [$gate getName] $master $twin [llength $leaves] $before $after \
        [expr { $clean ? "margins kept" : "lost $::branch_lost" }]]
      if { $after > $before && $clean } {
        set kept $twin
        break
      }
      replace_cell [get_cells [$gate getName]] $master
    }
    # The gated clock's first buffer in its slower form gives the branch back the time that the
    # faster gate takes from it, while the enable keeps the gate's shorter setup
    set first [gated_buffer $gate]
    if { $kept == "" && $first != "NULL" && [slower_twin [[$first getMaster] getName]] != "" } {
      set first_master [[$first getMaster] getName]
      replace_cell [get_cells [$first getName]] [slower_twin $first_master]
      foreach twin [faster_forms $master] {
        replace_cell [get_cells [$gate getName]] $twin
        set after [get_property $endpoint slack_max]
        set clean [branch_clean $leaves $guard $hold_floor]
        if { $clean && [input_hold_slack [$gate getName]] < min($hold_before, $hold_floor) } {
          set clean 0
          set ::branch_lost [format "hold %.1f ps at its own inputs" [input_hold_slack [$gate getName]]]
        }
        puts [format "touch-up: trying gate %s %s to %s with %s %s to %s (%d cells below): %.1f to %.1f ps, %s" \
          [$gate getName] $master $twin [$first getName] $first_master [slower_twin $first_master] \
          [llength $leaves] $before $after [expr { $clean ? "margins kept" : "lost $::branch_lost" }]]
        if { $after > $before && $clean } {
          set kept $twin
          break
        }
        replace_cell [get_cells [$gate getName]] $master
      }
      if { $kept == "" } {
        replace_cell [get_cells [$first getName]] $first_master
      }
    }
    if { $kept != "" } {
      incr gate_swaps
    }
  }
  puts "touch-up gate pass $gate_pass: [llength $gate_misses] clock-gate enables under $guard ps, $gate_swaps gates to a faster threshold"
  incr gate_swaps_total $gate_swaps
  if { $gate_swaps == 0 } {
    break
  }
}
puts "touch-up: $gate_swaps_total gates to a faster threshold"

set swapped 0
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $guard] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if { $inst != "NULL" && ![drives_clock $inst] && ![[$inst getMaster] isBlock] } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set changed 0
  set kept_back 0
  dict for { name inst } $cells {
    set twin [slvt_form [[$inst getMaster] getName]]
    if { $twin == "" } {
      continue
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    if { [llength $outputs] == 0 || [get_property $outputs slack_min] <= $hold_floor } {
      continue
    }
    # The swap must also keep the hold floor on the cell's own inputs, or what it had there
    set master [[$inst getMaster] getName]
    set hold_before [input_hold_slack $name]
    replace_cell [get_cells $name] $twin
    set hold_after [input_hold_slack $name]
    if { $hold_after < min($hold_before, $hold_floor) } {
      replace_cell [get_cells $name] $master
      incr kept_back
      continue
    }
    incr changed
  }
  puts "touch-up pass $pass: [dict size $cells] cells on paths under $guard ps, $changed to SLVT, $kept_back put back for their input hold"
  incr swapped $changed
  if { $changed == 0 } {
    break
  }
}
puts "touch-up: $swapped cells to SLVT"
report_corner_slack
global_connect
write_db $::env(RESULTS_DIR)/5_7_touchup.odb
