# Sign-off feed points of dmap_top: the M9 straps under each bump of the 50 um array
# Run by make top-bumps, which passes the database with the grid and the configuration to update.
read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr { round($::env(BUMP_PITCH) * $dbu) }]
set half_pad [expr { round($::env(BUMP_PAD) * $dbu / 2.0) }]
set die [$block getDieArea]

# Bump array
# The array is centred on the die with every pad inside it, and the rails alternate like a
# chessboard, VDD at the south-west corner.
proc array_origin { low high } {
  set count [expr { ($high - $low - 2 * $::half_pad) / $::pitch + 1 }]
  return [list [expr { $low + ($high - $low - ($count - 1) * $::pitch) / 2 }] $count]
}
lassign [array_origin [$die xMin] [$die xMax]] first_x columns
lassign [array_origin [$die yMin] [$die yMax]] first_y rows

# Straps of each rail on the top layer
set straps [dict create VDD {} VSS {}]
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $::env(BUMP_LAYER) } {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Points along each strap under each pad
# The pad's via array lands along the whole overlap, so the points stand BUMP_POINT_STEP
# apart along it, centred on the overlap.
set step $::env(BUMP_POINT_STEP)
set points [dict create VDD {} VSS {}]
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set net_name [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
    set x [expr { $first_x + $column * $pitch }]
    set y [expr { $first_y + $row * $pitch }]
    set found 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 y1 x2 y2
      set low_x [expr { max($x1, $x - $half_pad) }]
      set high_x [expr { min($x2, $x + $half_pad) }]
      set low_y [expr { max($y1, $y - $half_pad) }]
      set high_y [expr { min($y2, $y + $half_pad) }]
      if { $low_x < $high_x && $low_y < $high_y } {
        set centre_x [expr { ($low_x + $high_x) / 2.0 / $dbu }]
        set centre_y [expr { ($low_y + $high_y) / 2.0 / $dbu }]
        set vertical [expr { ($y2 - $y1) > ($x2 - $x1) }]
        set length [expr { double($vertical ? $high_y - $low_y : $high_x - $low_x) / $dbu }]
        set count [expr { int(floor($length / $step)) + 1 }]
        for { set index 0 } { $index < $count } { incr index } {
          set offset [expr { ($index - ($count - 1) / 2.0) * $step }]
          dict lappend points $net_name [format {["%s", %.3f, %.3f]} $::env(BUMP_LAYER) \
            [expr { $vertical ? $centre_x : $centre_x + $offset }] \
            [expr { $vertical ? $centre_y + $offset : $centre_y }]]
        }
        incr found
      }
    }
    if { $found == 0 } {
      utl::error FLW 9501 [format "no %s strap on %s under the bump at %.1f %.1f um" \
        $net_name $::env(BUMP_LAYER) [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
  }
}

# Sign-off configuration
# The two source lines of its [power] table are replaced, and the rest is kept as written.
set stream [open $::env(BUMP_CONFIG)]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set kept {}
foreach line $lines {
  if { ![regexp {^sources\.(VDD|VSS) = } $line] } {
    lappend kept $line
  }
}
set power [lsearch -exact $kept {[power]}]
if { $power < 0 } {
  utl::error FLW 9502 "$::env(BUMP_CONFIG) has no \[power\] table"
}
set sources {}
foreach net_name { VDD VSS } {
  lappend sources "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
set stream [open $::env(BUMP_CONFIG) w]
puts $stream [join [linsert $kept [expr { $power + 1 }] {*}$sources] "\n"]
close $stream
puts [format "bumps: %d x %d on a %.0f um pitch, %d VDD and %d VSS points on %s" $columns $rows \
  $::env(BUMP_PITCH) [llength [dict get $points VDD]] [llength [dict get $points VSS]] $::env(BUMP_LAYER)]
