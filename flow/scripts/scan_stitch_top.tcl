# Top scan chains by location, then through the partitions west to east
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster $::env(TOP_LOCKUP_LATCH)]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match BUF* $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by clock domain
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domains $clock] } {
    utl::error FLW 9301 "scan flop [$inst getName] is clocked from '$clock', not clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# Bands of equal flop count, south to north, one per chain
proc bands { flops count } {
  set flops [lsort -integer -index 2 $flops]
  set length [expr { int(ceil(double([llength $flops]) / $count)) }]
  set result {}
  for { set band 0 } { $band < $count } { incr band } {
    lappend result [lrange $flops [expr { $band * $length }] [expr { ($band + 1) * $length - 1 }]]
  }
  return $result
}

# A synchronizer's first stage never ends a segment, so that no crossing meets the next
# domain or level through a chain. The last flop of the segment that is not a first stage
# moves to its end, past every first stage that stood there.
proc segment_order { flops } {
  set order {}
  foreach entry $flops {
    lappend order [lindex $entry 0]
  }
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match $::env(TOP_SYNC_FIRST_STAGE) [[lindex $order $index] getName]] } {
      break
    }
  }
  if { $index < 0 && [llength $order] > 0 } {
    utl::error FLW 9303 "a scan segment holds only synchronizer first stages"
  }
  if { $index >= 0 && $index < [llength $order] - 1 } {
    set kept [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $kept]]
  }
  return $order
}

set chain_count [llength [bterm_names {scan_in*}]]
set register_bands [bands [dict get $domains reg_clk] $chain_count]
set main_bands [bands [dict get $domains clk] $chain_count]
set partitions [instances_of dmap_chan]
set tie_nets {}
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain position instance input output clock"

# Chain elements
proc add_latch { name clock_net location } {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  [$latch findITerm D] connect $::net
  [$latch findITerm CLK] connect $clock_net
  set ::net [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $::net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  record $name D Q [$clock_net getName]
}

proc add_flop { flop } {
  [$flop findITerm SI] connect $::net
  set output [$flop findITerm QN]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $::block [$flop getName]_scan]
  }
  set ::net [$output getNet]
  record [$flop getName] SI QN [[[$flop findITerm CLK] getNet] getName]
}

# Names as in the written netlist, without the database's escapes
proc record { name input output clock } {
  set name [string map {\\ ""} $name]
  set clock [string map {\\ ""} $clock]
  puts $::order_file "$::chain $::position $name $input $output $clock"
  incr ::position
}

# Chain k starts at scan_in[k] on the west edge, threads the clk flops of its band east along
# the lower half of the band and back west along the upper half, then its reg_clk flops west to
# east, so that it ends beside u_chan0, and then chain k of each partition before scan_out[k]
# on the east edge. A lockup latch, clocked by the launching side, sits at the change of clock
# domain and in front of every partition. SDFH has only QN, so a chain inverts at every top
# flop.
# The chain enters on clk flops because scan_in is timed from clk. Into a reg_clk flop, its
# path would fall under the one-period bound between the clocks, which ignores the capture
# clock's latency but not the input delay's, so it would miss by the whole insertion delay.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set position 0

  # clk flops, east along the lower half and back west along the upper half
  set band [lsort -integer -index 2 [lindex $main_bands $chain]]
  set half [expr { [llength $band] / 2 }]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr { $half - 1 }]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set main_flops [segment_order [concat $outward $homeward]]

  # Input buffer
  # It stands on the west edge level with the chain's first flop, and the pin placement that
  # follows moves scan_in[k] beside it, so that the input's wire runs east and not along the
  # edge as well.
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$scan_input getNet]
  set net [odb::dbNet_create $block scan_chain_$chain]
  [$buffer findITerm Y] connect $net
  set pin_box [[lindex [$scan_input getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMax] [lindex [[lindex $main_flops 0] getLocation] 1]
  $buffer setPlacementStatus PLACED

  foreach flop $main_flops {
    add_flop $flop
  }
  set clock_net [[[lindex $main_flops end] findITerm CLK] getNet]

  # reg_clk flops, west to east
  set register_flops [segment_order [lsort -integer -index 1 [lindex $register_bands $chain]]]
  if { [llength $register_flops] > 0 } {
    set last [lindex $main_flops end]
    add_latch scan_lockup_${chain}_clk $clock_net [$last getLocation]
    foreach flop $register_flops {
      add_flop $flop
    }
    set clock_net [[[lindex $register_flops end] findITerm CLK] getNet]
  }

  # Partitions, west to east
  foreach partition $partitions {
    set scan_in_pin [$partition findITerm "scan_in\[$chain\]"]
    set pin_box [$scan_in_pin getBBox]
    add_latch scan_lockup_${chain}_[$partition getName] $clock_net \
      [list [expr { [$pin_box xMin] - round(3.0 * $dbu) }] [$pin_box yMin]]
    set tie_net [$scan_in_pin getNet]
    if { $tie_net != "NULL" } {
      $scan_in_pin disconnect
      lappend tie_nets [$tie_net getName]
    }
    $scan_in_pin connect $net
    set scan_out_pin [$partition findITerm "scan_out\[$chain\]"]
    if { [$scan_out_pin getNet] == "NULL" } {
      $scan_out_pin connect [odb::dbNet_create $block [$partition getName]_scan_out_$chain]
    }
    record [$partition getName] "scan_in\[$chain\]" "scan_out\[$chain\]" \
      [[[$partition findITerm clk] getNet] getName]
    set net [$scan_out_pin getNet]
    set clock_net [[$partition findITerm clk] getNet]
  }

  # The output port's buffer takes the last partition in place of the tie-off from synthesis
  set output_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set buffer_input [$output_buffer findITerm A]
  lappend tie_nets [[$buffer_input getNet] getName]
  $buffer_input disconnect
  $buffer_input connect $net
  puts [format "scan chain %d: %d reg_clk and %d clk flops, %d latches, then 4 partitions" \
    $chain [llength $register_flops] [llength $main_flops] [expr { $position - [llength $register_flops] - [llength $main_flops] - 4 }]]
}
close $order_file

# Tie-offs and buffers left without a load
proc remove_unloaded { net } {
  if { [$net getFirstOutput] == "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver [[$net getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

foreach name [lsort -unique $tie_nets] {
  set tie_net [$block findNet $name]
  if { $tie_net != "NULL" } {
    remove_unloaded $tie_net
  }
}
