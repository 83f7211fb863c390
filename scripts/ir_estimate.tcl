# Static IR estimate of a placed or routed level with OpenROAD's solver, for judging a grid
# before routing. Sign-off's ir check is the figure of record.
# Run in a level's flow environment (make ir-estimate-chan), or with IR_LIBS and IR_SDC set:
#   IR_DATABASE=db.odb IR_POWER_MW=56.6 [IR_MACRO_MW="master mW ..."] [IR_OUT=dir]
if { ![info exists ::env(IR_LIBS)] } {
  set ::env(IR_LIBS) $::env(TYPICAL_LIB_FILES)
}
if { ![info exists ::env(IR_SDC)] } {
  set ::env(IR_SDC) $::env(SDC_FILE)
}
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Load
# Data toggles as random data would, and the activity is then scaled so that the cells draw
# the level's measured power less its macros'
set macro_mw [dict create {*}[expr { [info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : "" }]]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_mw $master] } {
    set macro_total [expr { $macro_total + [dict get $macro_mw $master] }]
  }
}
set target [expr { ($::env(IR_POWER_MW) - $macro_total) / 1000.0 }]
set activity 0.5
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set activity [expr { min(1.0, $activity * $target / $total) }]
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "cells %.2f mW at activity %.3f, macros %.2f mW" [expr { $total * 1000 }] $activity $macro_total]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_mw $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { [dict get $macro_mw $master] / 1000.0 }]
  }
}

# Drop on each rail, fed at the level's supply pins
set out [expr { [info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "." }]
file mkdir $out
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net { VDD VSS } {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
