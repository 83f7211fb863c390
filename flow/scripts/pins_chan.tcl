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
  # of the north edge, where the rows above the macros join both logic bands
  set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]
  set middle [expr { round(([$core xMin] + [$core xMax]) / 2.0 / $dbu / $site_width) * $site_width }]
  # place_pin takes the pin's centre, so the centre stands half the pin's length below the
  # edge and the pin lies wholly inside the outline (a pin reaching past it merges with the
  # top's wire into a bent M5 shape, M5.AUX.3). The pin is 48 nm wide, so that it holds an
  # M5 track whatever the middle's offset from the track grid; the deck forbids a 48 nm wide
  # M5 shape shorter than 481 nm (M5.W.3, even multiples of the minimum width), so the pin
  # is 500 nm long, as is the top's run onto it (clock_pins_top.py). check_layout.py reads
  # the rule over the whole GDS.
  set pin_length 0.5
  place_pin -pin_name clk -layer $::env(IO_PLACER_V) \
    -location [list $middle [expr { double([$die yMax]) / $dbu - $pin_length / 2.0 }]] \
    -pin_size [list 0.048 $pin_length]

  # The pin placer does not see the clock pin, and put cfg_avg_shift[1] 12 nm from it
  # (a spacing marker that no router can clear in run 012), so the clock keeps 1 um each side
  lappend exclusions -exclude top:[expr { $middle - 1.0 }]-[expr { $middle + 1.0 }]
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks {*}$exclusions {*}$args
}
