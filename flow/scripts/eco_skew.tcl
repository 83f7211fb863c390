# Useful skew by clock-cell thresholds on a routed database, shared by both levels' ECOs
#
# For each endpoint that misses setup at the slow corner, the clock cells on its capture
# clock path, the highest within the sink limit first, take the next slower threshold (SL to L, L to R). A threshold
# twin has the same outline, pins and obstructions, so every routed wire stays valid. A swap
# stays only if the endpoint gains, no register or clock gate below the cell loses hold slack
# under the hold floor on its data, scan and enable inputs, no path launched below it loses
# setup slack under the setup floor, and no hard block hangs below it; otherwise it is undone.
# Cells with more than the sink limit below them are left alone.

# An instance that drives a clock net: a clock buffer, inverter or gate
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL"
         && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Slower threshold of a cell: SLVT to LVT, LVT to RVT, or "" for RVT
proc slower_twin { master_name } {
  if { [regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem] } {
    return ${stem}L
  }
  if { [regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem] } {
    return ${stem}R
  }
  return ""
}

# Registers, clock gates and blocks below a clock cell
proc skew_clock_sinks { inst } {
  set sinks {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [drives_clock $load] } {
        # A clock gate's enable is checked against its clock, so the gate counts as a sink too
        if { [string match ICG* [[$load getMaster] getName]] } {
          lappend sinks $load
        }
        foreach out [$load getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# The clock cells from an instance's clock input up to the port, the leaf first
proc skew_clock_path_cells { inst } {
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
         && [[$iterm getNet] getSigType] == "CLOCK" } {
      set net [$iterm getNet]
    }
  }
  set cells {}
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    lappend cells $driver
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
           && [[$iterm getNet] getSigType] == "CLOCK" } {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $cells
}

# Worst hold slack on a cell's signal inputs ("INF" reads as 1e9). A threshold swap of a
# register changes its own hold requirement at D, which the hold slack of its outputs does not
# show: run 025's top touch-up made g_channel[0].u_ports.stage[31] SLVT and left -1.75 ps of
# hold at FF on its D.
proc input_hold_slack { cell_name } {
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $cell_name] -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL"
         || [[$iterm getNet] getSigType] != "SIGNAL" } {
      continue
    }
    set slack [get_property $pin slack_min]
    if { $slack != "INF" && $slack < $hold } {
      set hold $slack
    }
  }
  return $hold
}

# Worst hold slack on the sinks' signal inputs and worst setup slack on their outputs. An
# input whose own setup slack exceeds credit_setup counts hold_credit more hold slack, since a
# hold buffer that a later stage puts in front of it costs nothing that matters.
proc skew_sink_limits { sinks { hold_credit 0 } { credit_setup 1e9 } } {
  set hold 1e9
  set setup 1e9
  foreach sink $sinks {
    foreach pin [get_pins -of_objects [get_cells [$sink getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL"
           || [[$iterm getNet] getSigType] != "SIGNAL" } {
        continue
      }
      if { [$iterm isInputSignal] } {
        set slack [get_property $pin slack_min]
        if { $slack != "INF" && $hold_credit > 0 } {
          set setup_here [get_property $pin slack_max]
          if { $setup_here != "INF" && $setup_here > $credit_setup } {
            set slack [expr { $slack + $hold_credit }]
          }
        }
        if { $slack != "INF" && $slack < $hold } {
          set hold $slack
        }
      } elseif { [$iterm isOutputSignal] } {
        set slack [get_property $pin slack_max]
        if { $slack != "INF" && $slack < $setup } {
          set setup $slack
        }
      }
    }
  }
  return [list $hold $setup]
}

# Returns the names of the clock cells slowed. With hold_credit, the hold floor counts the
# credit on inputs with more than credit_setup of setup slack (see skew_sink_limits).
proc useful_skew { passes hold_floor setup_floor sink_limit { hold_credit 0 } { credit_setup 1e9 } } {
  set slowed {}
  set sink_cache [dict create]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      if { [sta::sta_to_db_pin $pin] != "NULL" } {
        lappend endpoints [get_full_name $pin]
      }
    }
    set kept 0
    set tried_here [dict create]
    foreach name $endpoints {
      set pin [get_pins $name]
      set before [get_property $pin slack_max]
      if { $before >= 0 } {
        continue
      }
      set capture [[sta::sta_to_db_pin $pin] getInst]
      # Candidates run from the root side down: the highest cell within the sink limit moves
      # a whole gate's branch together, where a leaf would skew the scan hops inside it (run
      # 021's leaf-first ECO stopped with 11 misses on the records' own scan hops)
      set candidates {}
      foreach clock_cell [skew_clock_path_cells $capture] {
        set cell_name [$clock_cell getName]
        if { ![dict exists $sink_cache $cell_name] } {
          dict set sink_cache $cell_name [skew_clock_sinks $clock_cell]
        }
        set sinks [dict get $sink_cache $cell_name]
        if { [llength $sinks] > $sink_limit } {
          break
        }
        set block 0
        foreach sink $sinks {
          if { [[$sink getMaster] isBlock] } {
            set block 1
          }
        }
        if { $block } {
          break
        }
        set candidates [linsert $candidates 0 $clock_cell]
      }
      foreach clock_cell $candidates {
        set cell_name [$clock_cell getName]
        if { [dict exists $tried_here $cell_name] } {
          continue
        }
        set twin [slower_twin [[$clock_cell getMaster] getName]]
        if { $twin == "" } {
          continue
        }
        set sinks [dict get $sink_cache $cell_name]
        dict set tried_here $cell_name 1
        lassign [skew_sink_limits $sinks $hold_credit $credit_setup] hold_before setup_before
        set master [[$clock_cell getMaster] getName]
        replace_cell [get_cells $cell_name] $twin
        set after [get_property $pin slack_max]
        lassign [skew_sink_limits $sinks $hold_credit $credit_setup] hold_after setup_after
        if { $after > $before + 0.5 && $hold_after >= min($hold_before, $hold_floor)
             && $setup_after >= min($setup_before, $setup_floor) } {
          puts [format "skew ECO: %s %s to %s, %s %.1f to %.1f ps, hold below %.1f ps" $cell_name \
            $master $twin $name $before $after $hold_after]
          lappend slowed $cell_name
          incr kept
          break
        }
        puts [format "skew ECO: %s kept as %s, %s %.1f to %.1f ps, hold below %.1f from %.1f ps, setup after %.1f from %.1f ps" \
          $cell_name $master $name $before $after $hold_after $hold_before $setup_after $setup_before]
        replace_cell [get_cells $cell_name] $master
      }
    }
    puts "skew ECO pass $pass: [llength $endpoints] endpoints under 0 ps, $kept clock cells slowed"
    if { $kept == 0 } {
      break
    }
  }
  puts "skew ECO: [llength $slowed] clock cells slowed"
  return $slowed
}
