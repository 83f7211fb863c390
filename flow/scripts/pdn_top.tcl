# dmap_top power grid: rails and M5/M6 straps over the logic, M7 to the partitions, M8/M9 mesh
source [file join [file dirname [info script]] top_load.tcl]
load_stage 2_2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 offset
# The sign-off solver draws each partition supply pin's current at the centre of the pin
# shape, so the M7 grid puts a VSS and VDD strap pair centred on the centre of every copy's
# pins, VSS 0.32 um west of it and VDD 0.32 um east. The copies stand on one pitch that is a
# whole number of M7 pitches, so one offset serves all four; the stage stops if not.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m7_pitch [expr { round($::env(TOP_M7_STRAP_PITCH) * $units) }]
set core_x0 [[$block getCoreArea] xMin]
set m7_offset ""
set copies 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dmap_chan" } {
    continue
  }
  incr copies
  set centres {}
  foreach term { VDD VSS } {
    set iterm [$inst findITerm $term]
    if { $iterm eq "NULL" } {
      puts "Error: [$inst getName] has no $term pin"
      exit 1
    }
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      lappend centres [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
    }
  }
  set centres [lsort -unique -integer $centres]
  if { [llength $centres] != 1 } {
    puts "Error: the supply pins of [$inst getName] have [llength $centres] centres: $centres"
    exit 1
  }
  set offset [expr { ([lindex $centres 0] - 320 - $core_x0) % $m7_pitch }]
  if { $m7_offset eq "" } {
    set m7_offset $offset
  } elseif { $offset != $m7_offset } {
    puts "Error: [$inst getName] needs the M7 offset $offset nm, the first copy $m7_offset nm:\
      the copies' pitch is not a whole number of M7 pitches ($m7_pitch nm)"
    exit 1
  }
  puts "M7 pair on [$inst getName]: pins centred at [expr { [lindex $centres 0] / double($units) }] um"
}
if { $copies == 0 } {
  puts "Error: no dmap_chan copy in the floorplan"
  exit 1
}
set m7_offset [expr { $m7_offset / double($units) }]
puts "M7 straps: pitch $::env(TOP_M7_STRAP_PITCH) um, offset $m7_offset um"

# Core grid
# The rails and the M5 and M6 straps follow the partition's own grid. M7 crosses the
# partitions, whose supply pins are M6 straps along their whole width, and the M8 and M9
# mesh carries the bumps' current along and across the row. The supply pins are on M9,
# where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(TOP_M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(TOP_M6_STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 \
  -pitch $::env(TOP_M7_STRAP_PITCH) -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_MESH_STRAP_WIDTH) \
  -spacing $::env(TOP_MESH_STRAP_SPACING) -pitch $::env(TOP_MESH_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_MESH_STRAP_WIDTH) \
  -spacing $::env(TOP_MESH_STRAP_SPACING) -pitch $::env(TOP_MESH_STRAP_PITCH) -offset 2.0

# pdngen's default via arrays break the kit's cut spacing above M6, so the M6 to M7 and
# M8 to M9 arrays get wider cut pitches
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Only vias: the core grid's M7 straps land on every M6 supply pin of a partition
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dmap_chan
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Rings
# A ring draws 7 mW through its M4 supply bars alone, so M5 straps cross it at a finer
# pitch and drop onto every bar.
define_pdn_grid -name rings -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -grid_over_boundary -halo [concat $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO)]
add_pdn_stripe -grid rings -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(TOP_MACRO_STRAP_PITCH) -offset 0.6
add_pdn_connect -grid rings -layers {M4 M5}
add_pdn_connect -grid rings -layers {M5 M6}

pdngen

write_db $::env(RESULTS_DIR)/2_floorplan.odb
