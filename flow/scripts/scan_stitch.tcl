# Scan chains by location
# One chain per scan_in and scan_out pair, each threading the flops of one horizontal band
# of the core from west to east, so that it starts and ends beside its pins. SDFH has
# only QN, so a chain inverts at every flop.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set chain_count [llength [bterm_names {scan_in*}]]
set chain_length [expr { int(ceil(double([llength $flops]) / $chain_count)) }]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set band [lrange $flops [expr { $chain * $chain_length }] [expr { ($chain + 1) * $chain_length - 1 }]]
  set band [lsort -integer -index 1 $band]

  # Input buffer beside the first flop
  set first [lindex $band 0 0]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [odb::dbNet_create $block scan_chain_$chain]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED

  foreach entry $band {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The output port's buffer takes the last flop in place of the tie-off from synthesis
  set output_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set buffer_input [$output_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if { [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "scan chains: $chain_count of up to $chain_length flops"
