# Read-back of one hand-off view of one level, in a session of its own
set folder $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set blocks $::env(HANDOFF_BLOCKS)
set failures 0

proc fail { message } {
  puts "FAIL: $::level $::view: $message"
  incr ::failures
}

proc view_file { folder name } {
  set path [file join $folder $name]
  if { ![file exists $path] || [file size $path] == 0 } {
    fail "$path is missing or empty"
    exit 1
  }
  return $path
}

proc read_view { command path } {
  if { [catch { $command $path } message] } {
    fail "[file tail $path] does not read: $message"
    exit 1
  }
}

proc stop_on_failures {} {
  if { $::failures > 0 } {
    exit 1
  }
}

if { $view ni {func shift SS TT FF SS_min TT_min FF_min abstract} } {
  fail "unknown view, expected func, shift, SS, TT, FF, their _min twins or abstract"
  exit 1
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Abstracts: technology, cells, macros and the blocks below this level
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach block $blocks {
  read_view read_lef [view_file $block [file tail $block].lef]
}

# Timing models
# A Liberty view is read alone, so the cells and macros have abstracts only
if { [regexp {^(SS|TT|FF)(_min)?$} $view] } {
  suppress_message ORD 2011
  set liberty [view_file $folder ${level}_$view.lib]
  read_view read_liberty $liberty
} else {
  set corner $::env(HANDOFF_CORNER)
  foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
  }
  foreach block $blocks {
    read_view read_liberty [view_file $block [file tail $block]_$corner.lib]
  }
}

# Netlist
read_view read_verilog [view_file $folder $level.v]
if { [catch { link_design $level } message] } {
  fail "$level.v does not link ($message): a cell has no master in the abstracts"
  exit 1
}
set block [ord::get_db_block]
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}

# Timing of one mode at one corner, with the routed tree and its parasitics
if { $view in {func shift} } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict lappend masters [$inst getMaster] 1
  }

  # Taps, fillers and decaps have supply pins only and need no timing model
  set unresolved {}
  dict for { master uses } $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals > 0 && [get_lib_cells -quiet */[$master getName]] eq "" } {
      lappend unresolved "[$master getName] ([llength $uses])"
    }
  }
  if { [llength $unresolved] > 0 } {
    fail "cells without a timing model: [join $unresolved {, }]"
  }

  set spef ${level}_$corner.spef
  read_view read_spef [view_file $folder $spef]
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation match partial] } {
    fail "no driver counts in the parasitic annotation report"
    exit 1
  }
  set drivers [expr { [llength [get_pins -hierarchical * -filter "direction == output"]] + [llength [all_inputs]] }]
  set annotated [expr { $drivers - $unannotated }]
  if { $annotated <= 0 } {
    fail "$spef annotates no net ($unannotated of $drivers drivers unannotated)"
  }

  # Integration has only the hand-off folder, so the constraints must not source anything
  set sdc [view_file $folder $level.$view.sdc]
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if { [regexp {^\s*source\s+(.*)$} $line match sourced] } {
      fail "[file tail $sdc] sources [string trim $sourced]"
    }
  }
  stop_on_failures
  read_view read_sdc $sdc
  set_propagated_clock [all_clocks]

  report_checks -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 1 -format end -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

  # Worst path of the main clock, each way
  set slacks {}
  foreach side {max min} {
    set slack ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set clock [get_property $path endpoint_clock]
      if { $clock ne "" && [get_name $clock] eq "clk" } {
        set slack [get_property $path slack]
      }
    }
    if { $slack eq "" } {
      fail "no $side path is timed on clk"
    }
    lappend slacks $slack
  }
  stop_on_failures
  set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts [format "PASS: %s %s: %s, %s and %s at %s, %d instances linked, %d of %d drivers annotated (%d partly),\
 worst clk setup %.1f ps and hold %.1f ps, slew, capacitance and fanout violators %d, %d, %d" \
    $level $view $level.v $spef $level.$view.sdc $corner [llength [$block getInsts]] $annotated $drivers \
    $partial {*}$slacks {*}$limits]
  exit 0
}

# Liberty view: the level's cell, its pins against the netlist's ports, and its clock arcs
if { [regexp {^(SS|TT|FF)(_min)?$} $view] } {
  set library ${level}_$view
  if { [get_libs -quiet $library] eq "" } {
    fail "[file tail $liberty] holds no library $library"
    exit 1
  }
  set cell [sta::find_liberty_cell $level]
  if { $cell eq "NULL" || $cell eq "" } {
    fail "library $library has no cell $level"
    exit 1
  }

  set pins [dict create]
  foreach pin [get_lib_pins $library/$level/*] {
    if { ![$pin is_bus] } {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  set supplies {}
  dict for { name direction } $pins {
    if { ![dict exists $ports $name] } {
      # write_timing_model keeps the supply ports, as plain pins without arcs
      if { $name in {VDD VSS} } {
        lappend supplies $name
        continue
      }
      fail "pin $name of $library has no port in $level.v"
    } elseif { [dict get $ports $name] ne $direction } {
      fail "pin $name is $direction in $library and [dict get $ports $name] in $level.v"
    }
  }
  dict for { name direction } $ports {
    if { ![dict exists $pins $name] } {
      fail "port $name of $level.v has no pin in $library"
    }
  }

  set roles [dict create]
  set timed [dict create]
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    if { $from ne "NULL" && [$from name] eq "clk" } {
      dict incr roles [$arcs role]
      dict set timed [[$arcs to] name] 1
    }
  }
  set untimed {}
  dict for { name direction } $ports {
    if { $name ne "clk" && ![dict exists $timed $name] } {
      lappend untimed $name
    }
  }
  if { [dict size $roles] == 0 } {
    fail "$library has no timing arc from clk"
  }
  stop_on_failures
  set counts {}
  dict for { role count } $roles {
    lappend counts "$count $role"
  }
  set note ""
  if { [llength $untimed] > 0 } {
    append note ", no clk arc at [join $untimed { }]"
  }
  if { [llength $supplies] > 0 } {
    append note ", supply pins [join $supplies { and }] as plain inputs"
  }
  puts "PASS: $level $view: [file tail $liberty] cell $library/$level, [dict size $ports] pins match $level.v, arcs from clk: [join $counts {, }]$note"
  exit 0
}

# Abstract: master, size, pins against the netlist's ports, supply pins
read_view read_lef [view_file $folder $level.lef]
set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" } {
  fail "$level.lef has no macro $level"
  exit 1
}
if { [$master getType] ne "BLOCK" } {
  fail "macro $level is [$master getType], not BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]
if { $width <= 0 || $height <= 0 } {
  fail "macro $level has size $width x $height um"
}

# The routed DEF's die, where the level has one
set die ""
if { $::env(HANDOFF_DEF) ne "" } {
  set stream [open $::env(HANDOFF_DEF)]
  set header [read $stream 4096]
  close $stream
  if { [regexp {UNITS DISTANCE MICRONS (\d+)} $header match units]
    && [regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header match left bottom right top] } {
    set die_width [expr { double($right - $left) / $units }]
    set die_height [expr { double($top - $bottom) / $units }]
    if { abs($die_width - $width) > 0.001 || abs($die_height - $height) > 0.001 } {
      fail "macro $level is $width x $height um, the die of [file tail $::env(HANDOFF_DEF)] $die_width x $die_height um"
    }
    set die ", equal to the routed die"
  } else {
    fail "no DIEAREA in the first lines of $::env(HANDOFF_DEF)"
  }
}

set pins [dict create]
set shapes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set pins $name [list [string tolower [$mterm getIoType]] [$mterm getSigType]]
  set count 0
  foreach mpin [$mterm getMPins] {
    incr count [llength [$mpin getGeometry]]
  }
  dict set shapes $name $count
}
dict for { name direction } $ports {
  if { ![dict exists $pins $name] } {
    fail "port $name of $level.v has no pin in $level.lef"
    continue
  }
  lassign [dict get $pins $name] pin_direction type
  if { $pin_direction ne $direction } {
    fail "pin $name is $pin_direction in $level.lef and $direction in $level.v"
  }
  if { [dict get $shapes $name] == 0 } {
    fail "pin $name has no shape in $level.lef"
  }
}
set signals 0
dict for { name pin } $pins {
  lassign $pin direction type
  if { $type in {POWER GROUND} } {
    continue
  }
  incr signals
  if { ![dict exists $ports $name] } {
    fail "pin $name of $level.lef has no port in $level.v"
  }
}
foreach { name type } {VDD POWER VSS GROUND} {
  if { ![dict exists $pins $name] } {
    fail "$level.lef has no $type pin $name"
  } elseif { [lindex [dict get $pins $name] 1] ne $type } {
    fail "pin $name is [lindex [dict get $pins $name] 1] in $level.lef, not $type"
  } elseif { [dict get $shapes $name] == 0 } {
    fail "$type pin $name has no shape in $level.lef"
  }
}
stop_on_failures
puts [format "PASS: %s abstract: %s.lef macro %s, BLOCK %.3f x %.3f um%s, %d signal pins match %s.v, VDD %d and VSS %d shapes" \
  $level $level $level $width $height $die $signals $level [dict get $shapes VDD] [dict get $shapes VSS]]
