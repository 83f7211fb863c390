# dmap_chan placed timing at SS with the partition's constraints, Vt mix and worst paths
source [file join [file dirname [info script]] chan_load.tcl]
load_stage $::env(CHAN_DATABASE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Slack
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Cells and Vt mix
set block [ord::get_db_block]
set cells 0
set flavours [dict create L 0 R 0 SL 0]
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    dict incr flavours $flavour
  }
}
puts [format "cells %d, area %.0f um2, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells $area \
  [expr { 100.0 * [dict get $flavours L] / $cells }] \
  [expr { 100.0 * [dict get $flavours R] / $cells }] \
  [expr { 100.0 * [dict get $flavours SL] / $cells }]]

# Failing paths by register group
# Endpoints are grouped by the registers at both ends, with bit indices and the
# synthesis suffix dropped, so that each group is one pipeline stage of the RTL.
proc register_group { pin } {
  regsub {/[^/]+$} [get_full_name $pin] {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set groups [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
foreach path $paths {
  set key "[register_group [get_property $path startpoint]] -> [register_group [get_property $path endpoint]]"
  if { [dict exists $groups $key] } {
    dict set groups $key count [expr { [dict get $groups $key count] + 1 }]
    continue
  }
  set stages 0
  foreach point [get_property $path points] {
    if { [get_property [get_property $point pin] direction] == "output" } {
      incr stages
    }
  }
  dict set groups $key [dict create slack [get_property $path slack] stages $stages count 1]
}
puts "failing endpoints [llength $paths] in [dict size $groups] groups (worst slack, cell stages, endpoints, start -> end):"
foreach key [dict keys $groups] {
  set group [dict get $groups $key]
  puts [format "%8.1f ps %4d %6d  %s" [dict get $group slack] [dict get $group stages] \
    [dict get $group count] $key]
}

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
