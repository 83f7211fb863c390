# Tip mend: line ends on M4 to M7 that break the kit's S.2 or S.3 (40 nm tip to tip along the
# track, on one track or on adjacent ones), routed again around an obstruction
#
# The router keeps the kit's end-of-line rule only, which looks 40 nm to the side of a line
# end. The M4 of a grid via stack (M2 rail to M5 strap) stands off the M4 tracks, so the wire
# on the next track can have its edge 41 to 47 nm away from it across the track, and the
# router then lets that wire end a few nm short of it, against the kit's 40 nm. Each place
# is read from a DEF of the database with scripts/tip_places.py, the reading of
# scripts/check_layout.py. A routing obstruction goes over the zone in front of the tip that
# stays (a grid via's M4, or of two signal tips the one facing up or right), 40 nm along the
# track and across it every track under one pitch away, and the nets to route again lose
# their wires: the moving tip's, and every signal net with metal in the zone. The obstructions
# stay in the database, so that later incremental routes keep out of the zones too; the GDS
# merge draws no routing blockage.
#
# Call tip_mend before global_route -end_incremental, and route the nets that it returns with
# the stage's own; tip_count after the detailed route reads the result.

package require json
set ::tip_places_script [file normalize [file join [file dirname [info script]] .. .. scripts tip_places.py]]

# The kit's LEF files and the macros'. At the top, the partition's pins come from the open
# abstract that the GDS merge reads (TOP_OPEN_LEF), in place of the abstract.
proc tip_lefs { } {
  set open [expr { [info exists ::env(TOP_OPEN_LEF)] && [file exists $::env(TOP_OPEN_LEF)] }]
  set lefs {}
  foreach name { TECH_LEF SC_LEF ADDITIONAL_LEFS } {
    if { [info exists ::env($name)] } {
      foreach lef $::env($name) {
        if { $open && [info exists ::env(TOP_CHAN_LEF)] && $lef == $::env(TOP_CHAN_LEF) } {
          continue
        }
        lappend lefs --lef $lef
      }
    }
  }
  if { $open } {
    lappend lefs --lef $::env(TOP_OPEN_LEF)
  }
  return $lefs
}

# The places as a list of dicts (tip_places.py's JSON); a failed reading stops the stage
proc tip_places { name } {
  if { ![info exists ::env(PYTHON_EXE)] } {
    utl::error FLW 9451 "tip mend: PYTHON_EXE is not set"
  }
  set def $::env(RESULTS_DIR)/${name}.def
  set json $::env(RESULTS_DIR)/${name}.json
  file delete -force $json
  write_def $def
  if { [catch { exec $::env(PYTHON_EXE) $::tip_places_script $def {*}[tip_lefs] \
                  --out $json 2>@1 } output] } {
    utl::error FLW 9452 "tip mend: tip_places.py failed on $def: $output"
  }
  foreach line [split $output \n] {
    if { ![string match Warning* $line] } {
      puts $line
    }
  }
  set stream [open $json]
  set places [dict get [json::json2dict [read $stream]] places]
  close $stream
  file delete -force $def
  return $places
}

proc tip_count { name } {
  return [llength [tip_places $name]]
}

# Obstructions over the zones, and the names of the nets to route again
proc tip_mend { block name } {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set zones 0
  set fixed 0
  foreach place [tip_places $name] {
    if { ![dict get $place mendable] } {
      puts "tip mend: [dict get $place rule] at [dict get $place at] um is between fixed shapes, left"
      incr fixed
      continue
    }
    set layer [$tech findLayer [dict get $place layer]]
    lassign [lmap v [dict get $place zone] { expr { round($v * $dbu) } }] left bottom right top
    odb::dbObstruction_create $block $layer $left $bottom $right $top
    incr zones
    foreach net_name [dict get $place reroute] {
      # The DEF reading drops the escapes that the database keeps in bus names
      set net [$block findNet $net_name]
      if { $net == "NULL" } {
        set net_name [string map {[ \\[ ] \\]} $net_name]
        set net [$block findNet $net_name]
      }
      if { $net == "NULL" } {
        utl::error FLW 9453 "tip mend: no net $net_name in the database"
      }
      dict set nets $net_name 1
    }
  }
  puts "tip mend: $zones zones obstructed, [dict size $nets] nets to route again, $fixed places between fixed shapes"
  return [dict keys $nets]
}
