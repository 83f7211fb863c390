# dmap_chan setup touch-up on the routed database after the hold ECO: cells on paths that
# miss setup at the slow corner by less than CHAN_ECO_TOUCHUP_GUARD take their SLVT form where
# their output keeps CHAN_ECO_TOUCHUP_HOLD of hold slack, and endpoints still under 0 ps then
# take a slower capture clock. A threshold swap keeps every wire.
#
# Run 021's partition sign-off, after the routed hold ECO, missed setup by 0.4 ps on two
# endpoints (u_llr.gain_negative[2] into u_llr.i_gain_q[21]/D), a path with seven RVT and
# LVT cells. The SDC is read after the parasitics, so that the port budgets count from the
# register that sign-off picks as their reference.
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] timing_chan.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]
load_corners 5_5_hold.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_touchup.spef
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
                  -endpoint_path_count 1 -slack_max $::env(CHAN_ECO_TOUCHUP_GUARD)] {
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
    if { [llength $outputs] == 0 || [get_property $outputs slack_min] <= $::env(CHAN_ECO_TOUCHUP_HOLD) } {
      continue
    }
    # The swap must also keep the hold floor on the cell's own inputs, or what it had there
    set master [[$inst getMaster] getName]
    set hold_before [input_hold_slack $name]
    replace_cell [get_cells $name] $twin
    set hold_after [input_hold_slack $name]
    if { $hold_after < min($hold_before, $::env(CHAN_ECO_TOUCHUP_HOLD)) } {
      replace_cell [get_cells $name] $master
      incr kept_back
      continue
    }
    incr changed
  }
  puts "touch-up pass $pass: [dict size $cells] cells on paths under $::env(CHAN_ECO_TOUCHUP_GUARD) ps, $changed to SLVT, $kept_back put back for their input hold"
  incr swapped $changed
  if { $changed == 0 } {
    break
  }
}
puts "touch-up: $swapped cells to SLVT"
report_corner_slack

# Endpoints that still miss once every cell on their paths is SLVT get their capture clock
# delayed instead, by the ECO's useful-skew step (eco_skew.tcl), with CHAN_ECO_TOUCHUP_SKEW_HOLD
# of hold slack kept on the registers and gates below each slowed clock cell and no hold
# credit, since no hold buffer follows this stage. The clean rebuild of run 024 ended this stage at -0.12 ps
# on u_records.line_slice[1].lane_slice[2].u_record.data_out[4] (sign-off: -0.1 ps), a
# record data_out path whose cells the SLVT passes above had left nothing to swap.
set slowed [useful_skew $::env(CHAN_ECO_SKEW_PASSES) $::env(CHAN_ECO_TOUCHUP_SKEW_HOLD) $::env(CHAN_ECO_SKEW_SETUP) \
  $::env(CHAN_ECO_SKEW_SINKS)]
puts "touch-up: [llength $slowed] clock cells slowed for setup"
report_corner_slack
global_connect
write_db $::env(RESULTS_DIR)/5_6_touchup.odb
