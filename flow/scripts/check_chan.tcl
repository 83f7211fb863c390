# dmap_chan flow checks on a placed database: constraints, macros and supplies
set database $::env(RESULTS_DIR)/$::env(CHAN_DATABASE)
set failures 0

# Constraints that match nothing
# Every get_* in the SDC warns once per pattern that matches nothing, so those warnings
# are counted while the SDC is read.
set unmatched {}
rename sta::sta_warn sta::sta_warn_plain
proc sta::sta_warn { id message } {
  if { [string match "*not found*" $message] } {
    lappend ::unmatched $message
  }
  sta::sta_warn_plain $id $message
}

source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $database
read_sdc $::env(SDC_FILE)
rename sta::sta_warn {}
rename sta::sta_warn_plain sta::sta_warn

foreach message $unmatched {
  puts "FAIL constraint matches nothing: $message"
  incr failures
}

# Timing setup
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  puts "FAIL [lindex $error 0]"
  foreach object [lrange $error 1 10] {
    puts "  $object"
  }
  incr failures
}
report_checks -unconstrained -path_delay max -group_path_count 1 -format end

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db] getTech]
set grid [expr { [$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1 }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    puts "FAIL macro $name is not fixed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst
         && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
         && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin]) } {
      puts "FAIL macro $name overlaps [$other getName]"
      incr failures
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { min([$box xMax], [$row_box xMax]) > max([$box xMin], [$row_box xMin])
         && min([$box yMax], [$row_box yMax]) > max([$box yMin], [$row_box yMin]) } {
      puts "FAIL macro $name lies over row [$row getName]"
      incr failures
      break
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    puts "FAIL power grid $net: $message"
    incr failures
  }
}

if { $failures > 0 } {
  utl::error FLW 9101 "$failures flow checks failed on $database"
}
puts "flow checks passed on $database"
