# One corner and mode of flat timing across the hierarchy, in OpenSTA
# Run by scripts/flat_timing.py, which passes the files in FLAT_* variables
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Parasitics, each partition copy's by its instance path
foreach {spef instance} $::env(FLAT_PARASITICS) {
  if { $instance eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Constraints with clocks through the built tree
if { $::env(FLAT_TREE) } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if { $::env(FLAT_TREE) } {
  set_propagated_clock [all_clocks]
}

# Clock arrivals at the main clock's flops through the hierarchy (late, this corner): the
# top's own and each partition copy's, macros and latches aside
if { $::env(FLAT_TREE) } {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $::env(FLAT_SKEW_CLOCK)] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property [get_lib_cells -of_objects $cell] is_memory] } {
      continue
    }
    set name [get_full_name $cell]
    set group top
    if { [regexp {^([^/]+)/} $name match copy] } {
      set group $copy
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    dict lappend groups $group $arrival
  }
  set low 1e9
  set high -1e9
  dict for { group arrivals } $groups {
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr { $total + $arrival }]
    }
    set low [expr { min($low, [lindex $arrivals 0]) }]
    set high [expr { max($high, [lindex $arrivals end]) }]
    puts [format "FLAT clock %s: %d flops, %.1f to %.1f ps, mean %.1f ps" $group [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr { $total / [llength $arrivals] }]]
  }
  puts [format "FLAT clock spread through the hierarchy %.1f ps" [expr { $high - $low }]]
}

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "FLAT setup %.1f %.1f hold %.1f %.1f" [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
