# dmap_top ECO swaps applied to the routed database, which keeps the router's patches
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
load_corners 5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc swap_master { name master_name } {
  set inst [$::block findInst $name]
  set master [$::db findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 9203 "ECO swap of $name to $master_name names nothing"
  }
  $inst swapMaster $master
}

source $::env(RESULTS_DIR)/5_3_eco_swaps.tcl
global_connect
write_db $::env(RESULTS_DIR)/5_3_eco.odb
