# dmap_chan last hold ECO: threshold swaps only, after the last route
#
# The tip stage (eco_tips.tcl) routes again after every timing ECO, and a route moves wires
# that the hold route had judged. Here each path under CHAN_ECO_HOLD_GUARD of hold at
# either corner has its cells, launching flop first and clock cells left out, take the next
# slower threshold (SLVT to LVT, LVT to RVT) where each cell's own setup slack keeps
# CHAN_ECO_HOLD_SETUP. A cell's threshold forms share outline, pins and obstructions, so no
# wire changes and no route runs. The stage reads parasitics extracted from the tip stage's
# database in a session of their own, with the SDC read after them as the hold route reads
# it, and fails if any path at either corner is left under 0 ps of hold.
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]
load_corners 5_8_tips.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_9_hold.spef
}
read_built_constraints
report_corner_slack

set guard $::env(CHAN_ECO_HOLD_GUARD)
set slowed 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  # A slack query updates timing, which frees the paths, so the cells are taken first
  set candidates [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $guard] {
      puts [format "last hold, pass %d, %s: %.2f ps at %s" $pass $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        if { $inst != "NULL" && ![drives_clock $inst] && ![[$inst getMaster] isBlock] } {
          dict set candidates [$inst getName] $inst
        }
      }
    }
  }
  set changed 0
  dict for { name inst } $candidates {
    set twin [slower_twin [[$inst getMaster] getName]]
    if { $twin == "" } {
      continue
    }
    # The setup margin counts on the cell's data inputs too, since a slower flop needs more
    # setup time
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
      puts [format "last hold: %s %s to %s, setup %.1f ps" $name [[$inst getMaster] getName] $twin $setup]
      replace_cell [get_cells $name] $twin
      incr changed
    }
  }
  puts "last hold pass $pass: [dict size $candidates] cells on paths under $guard ps, $changed slowed"
  incr slowed $changed
  if { $changed == 0 } {
    break
  }
}
puts "last hold: $slowed cells slowed"
report_corner_slack
set worst 1e9
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
}
if { $worst < 0 } {
  utl::error FLW 9471 "hold is left at $worst ps after the last hold ECO"
}
write_db $::env(RESULTS_DIR)/5_9_hold.odb
