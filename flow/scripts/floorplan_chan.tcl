# dmap_chan floorplan: frozen outline, record macros, pins and taps
source [file join [file dirname [info script]] chan_load.tcl]
source [file join [file dirname [info script]] pins_chan.tcl]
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

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { [llength $macros] != 4 } {
  utl::error FLW 9001 "expected four record macros, found [llength $macros]"
}

# Core outline
# The core is the frozen outline (CHAN_CORE_SIZE). The utilization that this run's netlist
# gives there, with the growth allowance that sized the outline, is reported and bounded.
set grown_area [expr { $cell_area * $::env(CHAN_CELL_GROWTH) }]
lassign $::env(CHAN_CORE_SIZE) core_width core_height
set sites [expr { $core_width / $site_width }]
set rows [expr { $core_height / $row_height }]
if { abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 } {
  utl::error FLW 9002 "CHAN_CORE_SIZE $core_width x $core_height is not a whole number of sites and rows"
}
set utilization [expr { 100.0 * ($grown_area + $macro_area) / ($core_width * $core_height) }]
set margin $::env(CHAN_CORE_MARGIN)
puts [format "outline: cells %.0f um2 (grown %.0f), macros %.0f um2, core %.3f x %.3f um, utilization %.2f%% (sized at %s%%)" \
  $cell_area $grown_area $macro_area $core_width $core_height $utilization $::env(CHAN_UTILIZATION)]
if { $utilization > $::env(CHAN_UTILIZATION_LIMIT) } {
  utl::error FLW 9003 [format "the netlist needs %.2f%% of the frozen core, over CHAN_UTILIZATION_LIMIT %s%%" \
    $utilization $::env(CHAN_UTILIZATION_LIMIT)]
}

set core_left $margin
set core_bottom $margin
set core_right [expr { $margin + $core_width }]
set core_top [expr { $margin + $core_height }]
initialize_floorplan \
  -die_area [list 0 0 [expr { $core_right + $margin }] [expr { $core_top + $margin }]] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Record macros
# Upright on the south edge, each pin edge facing a logic band: the west bank faces east,
# the middle pair stands back to back facing west and east, the east bank faces west.
# An unmirrored fakeram has its pins on its west edge.
set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]
set macro_width [expr { double([[[lindex $macros 0] getMaster] getWidth]) / $dbu }]
set middle [expr { round(($core_left + $core_right) / 2.0 / $site_width) * $site_width }]
set macro_x [list \
  $core_left \
  [expr { $middle - ceil($macro_width / $site_width) * $site_width }] \
  $middle \
  [expr { $core_right - ceil($macro_width / $site_width) * $site_width }]]
set macro_orient {MY R0 MY R0}

foreach inst $macros x $macro_x orient $macro_orient {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Pins by interface
place_chan_pins

# Taps and keep-outs
# Rows are cut within the halo around each macro, which keeps cells clear of the macro
# edges, and tap cells sit at most 25 um apart along every row.
lassign $::env(CHAN_MACRO_HALO) halo_x halo_y
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

write_db $::env(RESULTS_DIR)/2_2_floorplan.odb
