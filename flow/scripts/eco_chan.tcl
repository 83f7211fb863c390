# dmap_chan timing ECO on the routed database, with extracted parasitics
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
load_corners 5_2_route.odb
read_built_constraints

# The block is taken once: on run 021 a call of ord::get_db_block after the skew pass
# failed with 'invalid command name ":get_db_block]"' (cause not found)
set chan_block [ord::get_db_block]
set routed_masters [dict create]
foreach inst [$chan_block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Parasitics as routed, extracted in a session of their own (eco_extract_chan.tcl). Runs 017
# to 020 read worst slacks of -1.5 to -2 ns from worst_slack -max after the hold pass below,
# while report_checks in the same session and a fresh session on the written database read
# the real figure; the same 60 hold swaps applied one by one in a fresh session on the same
# SPEF read -52.0 ps throughout. Extracting in a session of its own (run 021) did not remove
# it, so its cause is not found; the setup pass reads its candidates from report paths and
# pin slacks, and the skew pass from endpoint slacks, which agree with sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
report_corner_slack

# Threshold swaps on the failing paths
# A cell's SLVT twin has the same outline, pins and obstructions as its RVT and LVT forms,
# only other implant layers, so swapping it leaves every routed wire valid and needs no
# routing. Resizing or buffering in a routed block needs new routes, and the router's
# incremental run crashed on run 013's database after checkConnectivity errors. A faster
# cell also shortens hold paths, so cells whose output has under 5 ps of hold slack stay.
proc slvt_twin { master_name } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem] } {
    return ${stem}SL
  }
  return ""
}

# Threshold twins and clock-network helpers, shared with the top's ECO; the paths' points
# include the clock network, whose cells stay as built
source [file join [file dirname [info script]] eco_skew.tcl]

# Hold at the fast corner
# The cells of a path that misses hold, its launching flop first, take the next slower
# threshold (SLVT to LVT, LVT to RVT) where their own setup slack keeps a margin. The
# project's extraction read hold a few ps worse than sign-off's on run 017, so paths within
# the guard count as misses too. Hold goes first, and the setup swaps below leave the
# slowed cells alone; a second round after the useful skew mends the scan hops that the
# later capture clocks leave short.
set slowed_cells [dict create]
proc hold_pass { label } {
  global slowed_cells
  set slowed 0
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $::env(CHAN_ECO_HOLD_GUARD)] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        if { $inst != "NULL" && ![drives_clock $inst] && ![[$inst getMaster] isBlock] } {
          dict set candidates [$inst getName] $inst
        }
      }
    }
    set changed 0
    dict for { name inst } $candidates {
      set twin [slower_twin [[$inst getMaster] getName]]
      if { $twin == "" } {
        continue
      }
      # The setup margin counts on the cell's data inputs too: a slower flop needs more setup
      # time, and on run 021 the hold round after the skew slowed record data_out flops that
      # launch scan hops while their own D pins missed setup (-13.3 ps)
      set setup 1e9
      foreach pin [get_pins -of_objects [get_cells $name]] {
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm == "NULL" || [$iterm getNet] == "NULL"
             || [[$iterm getNet] getSigType] != "SIGNAL" } {
          continue
        }
        set slack [get_property $pin slack_max]
        if { $slack != "INF" && $slack < $setup } {
          set setup $slack
        }
      }
      if { $setup > $::env(CHAN_ECO_HOLD_SETUP) } {
        replace_cell [get_cells $name] $twin
        dict set slowed_cells $name 1
        incr changed
      }
    }
    puts "eco hold pass $label $pass: [dict size $candidates] cells on misses, $changed slowed"
    incr slowed $changed
    if { $changed == 0 } {
      break
    }
  }
  puts "eco: $slowed cells slowed for hold ($label)"
}
hold_pass "before the setup swaps"


set swapped 0
set hold_guard 5
for { set pass 1 } { $pass <= 6 } { incr pass } {
  # A slack query updates timing, which frees the paths, so the cells are taken first
  set on_paths [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if { $inst != "NULL" && ![drives_clock $inst] } {
        dict set on_paths [$inst getName] $inst
      }
    }
  }
  set candidates [dict create]
  dict for { name inst } $on_paths {
    set twin [slvt_twin [[$inst getMaster] getName]]
    if { $twin == "" || [dict exists $slowed_cells $name] } {
      continue
    }
    set hold_slack [get_property [get_pins -of_objects [get_cells $name] \
                                    -filter "direction==output"] slack_min]
    if { $hold_slack > $hold_guard } {
      dict set candidates $name [list $inst $twin]
    }
  }
  puts "eco pass $pass: [dict size $candidates] cells to swap, WNS [format %.1f [worst_slack -max]] ps"
  if { [dict size $candidates] == 0 } {
    break
  }
  dict for { name entry } $candidates {
    lassign $entry inst twin
    replace_cell [get_cells [$inst getName]] $twin
    incr swapped
  }
}
puts "eco: $swapped cells swapped to SLVT"
report_corner_slack

# Useful skew on the routed clock tree (eco_skew.tcl)
# Branch balance at the tree equalizes each clock gate's mean arrival on placement estimates,
# and the routed tree moves branches apart again: on run 020 the record lines' gates came out
# 55 ps ahead of u_stats's, whose read_mantissa registers launch a 0.81 ns path into the
# records' data_out registers, and 48 of those endpoints missed setup at SS by up to 12.9 ps
# with every cell on them SLVT already. For the misses that the swaps above leave, the
# capture clock is delayed instead, by slower thresholds on the clock cells above it.
# Inputs with CHAN_HOLD_MEND_SETUP of setup to spare, the scan hops among them, may go
# CHAN_ECO_SKEW_HOLD_CREDIT under the hold floor, since eco_hold_route_chan.tcl then puts a
# hold buffer in front of each input that still misses
useful_skew $::env(CHAN_ECO_SKEW_PASSES) $::env(CHAN_ECO_SKEW_HOLD) $::env(CHAN_ECO_SKEW_SETUP) \
  $::env(CHAN_ECO_SKEW_SINKS) $::env(CHAN_ECO_SKEW_HOLD_CREDIT) $::env(CHAN_HOLD_MEND_SETUP)
hold_pass "after the useful skew"
report_corner_slack

# Swap list
# Extraction drops the router's patches from the database in memory, so the swaps are
# written out and applied to the routed database in a session of their own
set swap_stream [open $::env(RESULTS_DIR)/5_3_eco_swaps.tcl w]
foreach inst [$chan_block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $routed_masters [$inst getName]]
       && [dict get $routed_masters [$inst getName]] ne $master } {
    puts $swap_stream [list swap_master [$inst getName] $master]
  }
}
close $swap_stream
