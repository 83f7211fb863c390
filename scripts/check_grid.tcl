# Power grid via stacks: every crossing of a strap with a rail or a lower strap has its full stack
# Usage: GRID_DATABASE=db.odb [GRID_UPPER=M5] [GRID_LOWER=M2] openroad -exit -no_init scripts/check_grid.tcl
read_db $::env(GRID_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pairs { {M2 M5} {M5 M6} }
if { [info exists ::env(GRID_PAIRS)] } {
  set pairs $::env(GRID_PAIRS)
}
set failures 0

proc routing_level { name } {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Shapes by layer and vias by their lower layer, in 2 um buckets
set bucket [expr { 2 * $dbu }]
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    puts "FAIL  no net $net_name"
    incr failures
    continue
  }
  set shapes [dict create]
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set key "$bottom,[expr { ([$box xMin] + [$box xMax]) / 2 / $bucket }],[expr { ([$box yMin] + [$box yMax]) / 2 / $bucket }]"
        dict lappend vias $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach pair $pairs {
    lassign $pair lower upper
    set levels {}
    for { set level [routing_level $lower] } { $level < [routing_level $upper] } { incr level } {
      lappend levels [[$tech findRoutingLayer $level] getName]
    }
    set crossings 0
    set stacks 0
    set missing {}
    if { ![dict exists $shapes $lower] || ![dict exists $shapes $upper] } {
      puts "FAIL  $net_name: no $lower or no $upper shapes"
      incr failures
      continue
    }
    # Lower shapes by row of buckets, for the crossing search
    set rows [dict create]
    foreach shape [dict get $shapes $lower] {
      lassign $shape x1 y1 x2 y2
      for { set row [expr { $y1 / $bucket }] } { $row <= $y2 / $bucket } { incr row } {
        dict lappend rows $row $shape
      }
    }
    foreach shape [dict get $shapes $upper] {
      lassign $shape ux1 uy1 ux2 uy2
      set seen [dict create]
      for { set row [expr { $uy1 / $bucket }] } { $row <= $uy2 / $bucket } { incr row } {
        if { ![dict exists $rows $row] } {
          continue
        }
        foreach lower_shape [dict get $rows $row] {
          lassign $lower_shape lx1 ly1 lx2 ly2
          set x1 [expr { max($ux1, $lx1) }]
          set y1 [expr { max($uy1, $ly1) }]
          set x2 [expr { min($ux2, $lx2) }]
          set y2 [expr { min($uy2, $ly2) }]
          if { $x1 >= $x2 || $y1 >= $y2 || [dict exists $seen "$x1,$y1"] } {
            continue
          }
          dict set seen "$x1,$y1" 1
          incr crossings
          set complete 1
          foreach level $levels {
            set found 0
            set key_x [expr { ($x1 + $x2) / 2 / $bucket }]
            set key_y [expr { ($y1 + $y2) / 2 / $bucket }]
            foreach dx { -1 0 1 } {
              foreach dy { -1 0 1 } {
                set key "$level,[expr { $key_x + $dx }],[expr { $key_y + $dy }]"
                if { $found || ![dict exists $vias $key] } {
                  continue
                }
                foreach via [dict get $vias $key] {
                  lassign $via vx1 vy1 vx2 vy2
                  if { $vx1 < $x2 && $vx2 > $x1 && $vy1 < $y2 && $vy2 > $y1 } {
                    set found 1
                    break
                  }
                }
              }
            }
            if { !$found } {
              set complete 0
              break
            }
          }
          if { $complete } {
            incr stacks
          } elseif { [llength $missing] < 5 } {
            lappend missing [format "(%.3f, %.3f)" [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }]]
          }
        }
      }
    }
    set line [format "%s %s over %s: %d crossings, %d full stacks (%s)" $net_name $upper $lower \
      $crossings $stacks [join $levels " "]]
    if { $crossings > 0 && $stacks == $crossings } {
      puts "pass  $line"
    } else {
      puts "FAIL  $line, missing at [join $missing {, }]"
      incr failures
    }
  }
}

# Vias that land on each hard block's supply pins, by the layer they leave from
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach net_name { VDD VSS } {
    set counts [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach via [$swire getWires] {
        if { ![$via isVia] || [$via xMin] < [$box xMin] || [$via xMax] > [$box xMax]
             || [$via yMin] < [$box yMin] || [$via yMax] > [$box yMax] } {
          continue
        }
        set definition [$via getTechVia]
        if { $definition == "NULL" } {
          set definition [$via getBlockVia]
        }
        dict incr counts [[$definition getBottomLayer] getName]
      }
    }
    set line [format "%s %s: vias onto the block %s" [$inst getName] $net_name \
      [expr { [dict size $counts] ? $counts : "none" }]]
    if { [dict size $counts] > 0 } {
      puts "pass  $line"
    } else {
      puts "FAIL  $line"
      incr failures
    }
  }
}

if { $failures > 0 } {
  puts "check_grid FAIL: $failures"
  exit 1
}
puts "check_grid PASS"
