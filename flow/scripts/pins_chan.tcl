# dmap_chan pins by interface
proc bterm_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc place_chan_pins { args } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set_io_pin_constraint -region left:* -pin_names [bterm_names $::env(CHAN_PINS_WEST)]
  set_io_pin_constraint -region bottom:* -pin_names [bterm_names $::env(CHAN_PINS_SOUTH)]
  set_io_pin_constraint -region top:* -pin_names [bterm_names $::env(CHAN_PINS_NORTH)]
  set_io_pin_constraint -region right:* -pin_names [bterm_names $::env(CHAN_PINS_EAST)]

  # No pins over the macros on the south edge
  set exclusions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set left [expr { double([$box xMin]) / $dbu - 1.0 }]
      set right [expr { double([$box xMax]) / $dbu + 1.0 }]
      lappend exclusions -exclude bottom:$left-$right
    }
  }

  # The top's clock trunk runs along its north strip, so the clock enters at the middle
  # of the north edge, where the rows above the macros join both logic bands. The pin is one
  # M5 wire wide (24 nm) and is centred on the M5 track nearest the middle, so that the top's
  # wire lands on it along the same track and merges with it into one straight rectangle.
  # place_pin takes the pin's centre, so the centre stands half the pin's length below the
  # edge and the pin lies wholly inside the outline (a pin reaching past the edge merges with
  # the top's wire into a bent M5 shape, M5.AUX.3).
  set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]
  set middle [expr { round(([$core xMin] + [$core xMax]) / 2.0 / $dbu / $site_width) * $site_width }]
  set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
  set grid [$block findTrackGrid $layer]
  if { $grid == "NULL" } {
    utl::error FLW 9433 "no $::env(IO_PLACER_V) track grid for the clock pin"
  }
  set track ""
  foreach x [$grid getGridX] {
    if { $track == "" || abs($x - $middle * $dbu) < abs($track - $middle * $dbu) } {
      set track $x
    }
  }
  set middle [expr { double($track) / $dbu }]
  set pin_width [expr { double([$layer getWidth]) / $dbu }]
  set pin_length 0.5
  place_pin -pin_name clk -layer $::env(IO_PLACER_V) \
    -location [list $middle [expr { double([$die yMax]) / $dbu - $pin_length / 2.0 }]] \
    -pin_size [list $pin_width $pin_length]

  # The pin placer does not see the clock pin, and put cfg_avg_shift[1] 12 nm from it
  # (a spacing marker that no router can clear in run 012), so the clock keeps 1 um each side
  lappend exclusions -exclude top:[expr { $middle - 1.0 }]-[expr { $middle + 1.0 }]
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks {*}$exclusions {*}$args
}
