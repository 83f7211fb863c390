# dmap_chan power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source [file join [file dirname [info script]] chan_load.tcl]
load_stage 2_2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M2 doubles the M1 rails, as in the kit's own grid, so that the via stacks to M5 land on
# rails that are wide enough for them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(CHAN_M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(CHAN_M6_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Record macros
# Their current enters only through the M4 supply bars, so M5 straps cross every macro
# at its own, finer pitch and drop onto each bar.
define_pdn_grid -name records -voltage_domains CORE -macro -cells fakeram_256x128 \
  -grid_over_boundary -halo [concat $::env(CHAN_MACRO_HALO) $::env(CHAN_MACRO_HALO)]
add_pdn_stripe -grid records -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(CHAN_MACRO_STRAP_PITCH) -offset 0.6
add_pdn_connect -grid records -layers {M4 M5}
add_pdn_connect -grid records -layers {M5 M6}

pdngen

write_db $::env(RESULTS_DIR)/2_floorplan.odb
