# dmap_top power grid: rails and M5/M6 straps over the logic, M7 to the partitions, M8/M9 mesh
source [file join [file dirname [info script]] top_load.tcl]
load_stage 2_2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
  -pitch $::env(TOP_M7_STRAP_PITCH) -offset 1.0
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
