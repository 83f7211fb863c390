# Scan flops in place of the synthesized flops
source [file join [file dirname [info script]] chan_load.tcl]
load_stage 1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's scan_replace does not work on ASAP7, so each DFFHQN is rebuilt as the SDFH of
# the same drive and Vt, with D, CLK and QN on their nets and SE on scan_en. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Flops without a scan twin
set plain {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 1 "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

write_db $::env(RESULTS_DIR)/2_1_scan.odb
