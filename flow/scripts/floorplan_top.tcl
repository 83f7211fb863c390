# dmap_top floorplan: register block, then each channel's column and partition, west to east
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] pins_top.tcl]
load_stage 2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

proc snap { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [expr { double([$master getWidth]) / $::dbu }] \
               [expr { double([$master getHeight]) / $::dbu }]]
}

# Cells, rings and partitions
set partitions [instances_of dmap_chan]
set rings [instances_of fakeram7_256x256]
if { [llength $partitions] != 4 || [llength $rings] != 4 } {
  utl::error FLW 9201 "expected four partitions and four rings, found [llength $partitions] and [llength $rings]"
}
lassign [master_size [lindex $partitions 0]] partition_width partition_height
lassign [master_size [lindex $rings 0]] ring_width ring_height

set cell_area 0.0
set flop_area 0.0
set register_flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [$master isSequential] } {
    set flop_area [expr { $flop_area + $area }]
    if { [string match u_csr.* [$inst getName]] || [string match u_reset.* [$inst getName]] } {
      set register_flop_area [expr { $register_flop_area + $area }]
    }
  }
}
set partition_area [expr { 4 * $partition_width * $partition_height }]
set ring_area [expr { 4 * $ring_width * $ring_height }]

# Core outline
# The core is the frozen outline (TOP_CORE_SIZE); the partitions fill the middle of the
# height, with equal strips to the north and south. The utilization that this run's netlist
# gives there, with the same growth allowance that sized the outline, is reported and bounded.
set grown_area [expr { $cell_area * $::env(TOP_CELL_GROWTH) }]
lassign $::env(TOP_CORE_SIZE) core_width core_height
if { abs([snap $core_height $row_height] - $core_height) > 1e-6
     || abs([snap $core_width $site_width] - $core_width) > 1e-6 } {
  utl::error FLW 9203 "TOP_CORE_SIZE $core_width x $core_height is not a whole number of sites and rows"
}
set utilization [expr { 100.0 * ($grown_area + $ring_area + $partition_area) / ($core_width * $core_height) }]
set strip [snap [expr { ($core_height - $partition_height) / 2.0 }] $row_height]
puts [format "outline: cells %.0f um2 (grown %.0f), rings %.0f um2, partitions %.0f um2, core %.3f x %.3f um, utilization %.2f%% (sized at %s%%)" \
  $cell_area $grown_area $ring_area $partition_area $core_width $core_height $utilization \
  $::env(TOP_UTILIZATION)]
if { $utilization > $::env(TOP_UTILIZATION_LIMIT) } {
  utl::error FLW 9204 [format "the netlist needs %.2f%% of the frozen core, over TOP_UTILIZATION_LIMIT %s%%" \
    $utilization $::env(TOP_UTILIZATION_LIMIT)]
}

set margin $::env(TOP_CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr { $margin + $core_width }]
set core_top [expr { $margin + $core_height }]
initialize_floorplan \
  -die_area [list 0 0 [expr { $core_right + $margin }] [expr { $core_top + $margin }]] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Row of blocks
# Each column holds its ring with the pin edge facing east, then the distributor's lane,
# then the partition, whose input edge faces the lane. The ring stands on the partitions'
# south line, so that its pins end level with the partition's inputs and no two rings face
# each other across an empty strip. A partition
# and the next ring stand one plain channel apart, the two halos wide, and the same channel
# closes the row at the east end. The register block takes the west end, and the width
# left over is shared between it and the four lanes by their flop area.
lassign $::env(TOP_MACRO_HALO) halo_x halo_y
set channel [snap [expr { 2 * $halo_x }] $site_width]
set ring_step [snap $ring_width $site_width]
set spare [expr { $core_width - 4 * ($ring_step + $partition_width) - 4 * $channel }]
set lane_share [expr { 1.0 - $register_flop_area / $flop_area }]
set lane_width [expr { floor($spare * $lane_share / 4 / $site_width) * $site_width }]
set register_width [expr { $spare - 4 * $lane_width }]

# Blocks on the pin tracks
# The partitions' and rings' pins lie on their own M4 and M5 tracks, which share the top's
# offsets, so every block stands on a whole track pitch: the router finds no access point on a
# pin that is off the top's track.
proc track_pitch { layer_name axis } {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if { $axis == "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr { double($step) / $::dbu }]
}
set pin_pitch_x [track_pitch M5 x]
set pin_pitch_y [track_pitch M4 y]
set partition_y [snap [expr { $core_bottom + $strip }] $pin_pitch_y]
puts [format "row: register block %.2f um, lanes %.2f um, plain channels %.2f um, strips %.2f and %.2f um" \
  $register_width $lane_width $channel $strip [expr { $core_height - $strip - $partition_height }]]

set x [expr { $core_left + $register_width }]
foreach partition $partitions ring $rings {
  if { $partition != [lindex $partitions 0] } {
    set x [expr { $x + $channel }]
  }
  set x [snap $x $site_width]
  place_macro -macro_name [$ring getName] -location [list $x $partition_y] -orientation MY -exact
  $ring setPlacementStatus FIRM
  set x [expr { $x + $ring_step + $lane_width }]

  set x [snap $x $pin_pitch_x]
  place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0 \
    -exact
  $partition setPlacementStatus FIRM
  set x [expr { $x + $partition_width }]
  puts [format "%s at %.2f %.2f, %s at %.2f %.2f" [$ring getName] \
    [expr { double([[$ring getBBox] xMin]) / $dbu }] $partition_y [$partition getName] \
    [expr { double([[$partition getBBox] xMin]) / $dbu }] $partition_y]
}

# Pins by interface
place_top_pins

# Taps and keep-outs
# Rows are cut within the halo around every ring and partition, and tap cells sit at most
# 25 um apart along every row.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

write_db $::env(RESULTS_DIR)/2_2_floorplan.odb
