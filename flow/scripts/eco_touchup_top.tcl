# dmap_top setup touch-up on the routed database after the hold ECO and the clock pins:
# cells on paths that miss setup at the slow corner by less than 3 ps take their SLVT form
# where their output keeps 5 ps of hold slack. A threshold swap keeps every wire.
#
# Run 022's top ECO left -1.5 ps at SS on u_chan2/scan_in[3], behind the top's own scan
# lockup latch, with hold at +8.0 ps (SS) and +0.1 ps (FF). The SDC is read after the
# parasitics, so that the port budgets count from the register that sign-off picks as
# their reference, as in the partition's touch-up (eco_touchup_chan.tcl).
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]
set guard 3.0
set hold_floor 5.0
load_corners 5_6_clock_pins.odb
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
  dict for { name inst } $cells {
    set twin [slvt_form [[$inst getMaster] getName]]
    if { $twin == "" } {
      continue
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    if { [llength $outputs] == 0 || [get_property $outputs slack_min] <= $hold_floor } {
      continue
    }
    replace_cell [get_cells $name] $twin
    incr changed
  }
  puts "touch-up pass $pass: [dict size $cells] cells on paths under $guard ps, $changed to SLVT"
  incr swapped $changed
  if { $changed == 0 } {
    break
  }
}
puts "touch-up: $swapped cells to SLVT"
report_corner_slack
global_connect
write_db $::env(RESULTS_DIR)/5_7_touchup.odb
