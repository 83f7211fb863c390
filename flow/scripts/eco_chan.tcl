# dmap_chan timing ECO on the routed database, with extracted parasitics
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
load_corners 5_2_route.odb
read_built_constraints

set routed_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Parasitics as routed, extracted in a session of their own (eco_extract_chan.tcl): in the
# session that extracted them, every cell swap after the first few read worst slacks of -1.5
# to -2 ns (runs 017 to 020), while the same swaps on the same SPEF read in a fresh session
# moved nothing (probe on run 020's routed database, 60 hold swaps one by one)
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
# slowed cells alone.
set slowed 0
set slowed_cells [dict create]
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
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    if { $twin == "" || [llength $outputs] == 0 } {
      continue
    }
    if { [get_property $outputs slack_max] > $::env(CHAN_ECO_HOLD_SETUP) } {
      replace_cell [get_cells $name] $twin
      dict set slowed_cells $name 1
      incr changed
    }
  }
  puts "eco hold pass $pass: [dict size $candidates] cells on misses, $changed slowed"
  incr slowed $changed
  if { $changed == 0 } {
    break
  }
}
puts "eco: $slowed cells slowed for hold"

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
useful_skew $::env(CHAN_ECO_SKEW_PASSES) $::env(CHAN_ECO_SKEW_HOLD) $::env(CHAN_ECO_SKEW_SETUP) \
  $::env(CHAN_ECO_SKEW_SINKS)
report_corner_slack

# Swap list
# Extraction drops the router's patches from the database in memory, so the swaps are
# written out and applied to the routed database in a session of their own
set swap_stream [open $::env(RESULTS_DIR)/5_3_eco_swaps.tcl w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $routed_masters [$inst getName]]
       && [dict get $routed_masters [$inst getName]] ne $master } {
    puts $swap_stream [list swap_master [$inst getName] $master]
  }
}
close $swap_stream
