# Constraints of one mode written out from the routed database, for the hand-off
set output $::env(HANDOFF_OUTPUT)
set name [file tail $output]

# Slow corner, routed database and its parasitics
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_PARASITICS)

# The mode's port delays count from the mean clock arrival of the routed tree, which the
# sign-off helper works out only with this set. write_sdc then keeps the register it chose
# as a reference pin, so the written file needs no helper.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

file mkdir [file dirname $output]
write_sdc -no_timestamp $output

# Written file read back as text
set stream [open $output]
set text [read $stream]
close $stream
set failures 0

proc fail { message } {
  puts "FAIL: $::name: $message"
  incr ::failures
}

foreach line [split $text "\n"] {
  if { [regexp {^\s*source\s} $line] } {
    fail "sources another file ($line)"
  }
}
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival} {
  if { [string first $word $text] >= 0 } {
    fail "mentions $word"
  }
}

# Clocks and port delays
set clocks [regexp -all -inline -line {^create_clock -name (\S+)} $text]
set written {}
foreach { line clock } $clocks {
  lappend written $clock
}
foreach clock [all_clocks] {
  if { [get_name $clock] ni $written } {
    fail "has no create_clock for [get_name $clock]"
  }
}
set inputs [regexp -all -line {^set_input_delay } $text]
set outputs [regexp -all -line {^set_output_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
if { $inputs == 0 } {
  fail "has no set_input_delay"
}
if { $outputs == 0 } {
  fail "has no set_output_delay"
}
if { $failures > 0 } {
  exit 1
}
puts "PASS: $name: clocks [join $written { and }], $inputs set_input_delay and $outputs set_output_delay lines\
 ($referenced with a reference pin), no outside file"
