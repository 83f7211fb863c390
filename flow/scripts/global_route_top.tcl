# dmap_top global route: repair on routed parasitics, then antenna repair
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] timing_top.tcl]
load_corners 4_cts.odb
read_built_constraints

# Clock trunk
# The trunk's repeater nets and the region taps run hundreds of um. At double spacing from
# M4 up, their coupling stays near the estimate that the tree was balanced on. The wires keep
# the layers' own width: the deck forbids every even multiple of the minimum width on M4 to
# M7 (M4.W.3 to M7.W.3; run 020's double width left 24 M4.W.3 and 6 M5.W.3 markers), and an
# odd multiple would need vias as wide as the wire (V3.M4.AUX.2 and the like), which the
# kit's via definitions, one width each, do not give. The last net into each partition keeps
# the default rule, since it lands on the partition's clock pin, one M5 track wide, along
# that track.
create_ndr -name clock_trunk -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { ![regexp {^clock_(root|(north|lane|south)_[0-9]+_[0-9]+|partition_[0-9]+_[0-9]+)_net$} $name]
       && ![regexp {^clock_(north|lane|south)_[0-9]+_tap$} $name] } {
    continue
  }
  set block_pin 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set block_pin 1
    }
  }
  if { !$block_pin } {
    assign_ndr -ndr clock_trunk -net $name
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets at double spacing"

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# Repair on routed parasitics
# global_route stops with an error while any overflow is left, so a round that returns has
# none. The repair runs outside an incremental round and the design is routed again after
# it, since the incremental router stopped in setup repair with an edge usage of 65535
# (GRT-0228).
estimate_parasitics -global_routing
report_clock_arrivals "global route"

# Balance on routed clock wires
# The tree is balanced on M5's resistance, and the trunk, routed at double width on M4 to
# M7 in run 018, came out faster by up to 55 ps in the columns far from the root (skew 58.0 ps
# after the tree, 101.6 ps here). The groups are balanced again on the routed estimate, and
# the second route below takes the new buffers. The legalizer that places each new buffer
# must have been set up by a detailed placement in this session (SIGFPE in
# dpl::Opendp::pointOffMacro otherwise), and the placement is already legal, so it moves
# nothing.
detailed_placement -max_displacement {30 70}
balance_groups -global_routing "global route"
buffer_slow_clock_pins -global_routing "global route"
report_clock_arrivals "global route, balanced"
report_corner_slack

# Electrical repair keeps a margin, since nets that cross a partition run 200 um or more
# over it on M7 without a buffer, and on run 013 fourteen of them read up to 0.51 ns of slew
# after extraction against 0.32 ns, where the estimate here had let them pass
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(TOP_SETUP_REPAIR_ITERATIONS) -verbose
repair_hold -global_routing
detailed_placement -max_displacement {30 70}
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt -verbose

# Antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/global_route_antennas.log
global_connect

estimate_parasitics -global_routing
report_clock_arrivals "global route, repaired"
report_corner_slack
write_db $::env(RESULTS_DIR)/5_1_grt.odb
