# dmap_top global placement, timing driven, and scan chains
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] pins_top.tcl]
load_stage 2_floorplan.odb
free_test_inputs

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers
# Every top pin gets its own buffer next to it, so that the load that the pin sees and the
# drive into the top's port registers do not move with placement.
buffer_ports

# Channel seeds
# Each channel's register block and reset stages are held in its own column during global
# placement, in a block above the partition's configuration and reset pins on its north
# edge. Left free, run 018 placed channel 3's register block and reset stage in channel 2's
# column, 300 um west, and its reset path to the port registers missed by 108 ps.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set seeds {}
foreach partition [instances_of dmap_chan] {
  regexp {([0-9]+)$} [$partition getName] match channel
  set total_x 0
  set count 0
  foreach iterm [$partition getITerms] {
    if { [regexp {^(cfg_|rst_n)} [[$iterm getMTerm] getName]] } {
      lassign [$iterm getAvgXY] found x y
      incr total_x $x
      incr count
    }
  }
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string first "g_channel\[$channel\].u_regs." $name] == 0
         || [string first "u_reset.column_stage\[$channel\]" $name] == 0
         || [string first "u_reset.partition_stage\[$channel\]" $name] == 0 } {
      lappend members $inst
    }
  }
  set width 0
  foreach inst $members {
    set width [expr { max($width, [[$inst getMaster] getWidth]) }]
  }
  set step [expr { $width * 3 / 2 }]
  set per_row 16
  set left [expr { $total_x / $count - $per_row * $step / 2 }]
  set bottom [expr { [[$partition getBBox] yMax] + 4 * $row_height }]
  set index 0
  foreach inst $members {
    $inst setLocation [expr { $left + ($index % $per_row) * $step }] \
      [expr { $bottom + 2 * ($index / $per_row) * $row_height }]
    $inst setPlacementStatus FIRM
    lappend seeds $inst
    incr index
  }
  puts "channel $channel seeds: [llength $members] cells above [$partition getName]"
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

foreach inst $seeds {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_stitch_top.tcl]

# Pins by interface, next to the cells that they serve
place_top_pins

# Supplies of the cells that placement and scan added
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_1_place_gp.odb
