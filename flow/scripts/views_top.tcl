# dmap_top partition views: the routed partition's abstract in place of the stand-in
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu { value } {
  return [expr { round($value * $::dbu) }]
}

proc to_microns { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# Rectangle less a set of holes, as slabs between the holes' x edges
proc subtract { rect holes } {
  lassign $rect x1 y1 x2 y2
  set edges [list $x1 $x2]
  set cutting {}
  foreach hole $holes {
    lassign $hole a b c d
    if { $c <= $x1 || $a >= $x2 || $d <= $y1 || $b >= $y2 } {
      continue
    }
    lappend cutting $hole
    lappend edges [expr { max($a, $x1) }] [expr { min($c, $x2) }]
  }
  set edges [lsort -integer -unique $edges]
  set pieces {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach hole $cutting {
      lassign $hole a b c d
      if { $a <= $left && $c >= $right } {
        lappend covered [list [expr { max($b, $y1) }] [expr { min($d, $y2) }]]
      }
    }
    set bottom $y1
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if { $low > $bottom } {
        lappend pieces [list $left $bottom $right $low]
      }
      set bottom [expr { max($bottom, $high) }]
    }
    if { $bottom < $y2 } {
      lappend pieces [list $left $bottom $right $y2]
    }
  }
  return $pieces
}

# Open copy of the abstract
# write_abstract_lef covers each used layer with one obstruction, pins included, so no router
# reaches a pin. The copy cuts every obstruction back by TOP_PIN_CLEARANCE around each pin
# shape on its layer, and keeps the rest of the file as written.
set source_lef $::env(TOP_ROUTED_VIEWS)/dmap_chan.lef
set stream [open $source_lef]
set lines [split [read $stream] "\n"]
close $stream

set clearance [to_dbu $::env(TOP_PIN_CLEARANCE)]
set outside [to_dbu 10.0]
set pins [dict create]
set obstructions [dict create]
set section ""
set obstruction_lines {}
set index 0
foreach line $lines {
  if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line match width height] } {
    set width [to_dbu $width]
    set height [to_dbu $height]
  } elseif { [regexp {^\s*PIN\s+(\S+)} $line match name] } {
    set section pin
    set pin_name $name
  } elseif { [regexp {^\s*OBS\s*$} $line] } {
    set section obstruction
    set obstruction_start $index
  } elseif { [regexp {^\s*LAYER\s+(\S+)} $line match name] } {
    set layer $name
  } elseif { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line match a b c d] } {
    set rect [list [to_dbu $a] [to_dbu $b] [to_dbu $c] [to_dbu $d]]
    if { $section == "pin" } {
      # A pin on the block's edge is opened outward through the whole obstruction, which
      # reaches past the edge, so that a wire can come in along the pin's layer
      lassign $rect a b c d
      set a [expr { $a <= $clearance ? -$outside : $a - $clearance }]
      set b [expr { $b <= $clearance ? -$outside : $b - $clearance }]
      set c [expr { $c >= $width - $clearance ? $width + $outside : $c + $clearance }]
      set d [expr { $d >= $height - $clearance ? $height + $outside : $d + $clearance }]
      dict lappend pins $layer [list $a $b $c $d]
    } elseif { $section == "obstruction" } {
      dict lappend obstructions $layer $rect
    }
  } elseif { $section == "pin" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin_name]\\s*$" $line] } {
    set section ""
  } elseif { $section == "obstruction" && [regexp {^\s*END\s*$} $line] } {
    set section ""
    set obstruction_end $index
  }
  incr index
}

# Signal pins wider than their layer's wire are drawn at the wire's width in the copy,
# centred on the pin, where the router finds its access points. The partition's pins,
# its clock pin included (pins_chan.tcl), are one wire wide, and the copy keeps them as
# written.
proc narrow_pin { line layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
    return $line
  }
  regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line match indent a b c d
  lassign [list [to_dbu $a] [to_dbu $b] [to_dbu $c] [to_dbu $d]] a b c d
  set width [$layer getWidth]
  if { [$layer getDirection] == "VERTICAL" && $c - $a > $width } {
    set a [expr { ($a + $c - $width) / 2 }]
    set c [expr { $a + $width }]
  } elseif { [$layer getDirection] == "HORIZONTAL" && $d - $b > $width } {
    set b [expr { ($b + $d - $width) / 2 }]
    set d [expr { $b + $width }]
  }
  return "${indent}[join [lmap value [list $a $b $c $d] { to_microns $value }]] ;"
}

set signal_pin 0
set pin_layer ""
set narrowed {}
foreach line [lrange $lines 0 $obstruction_start] {
  if { [regexp {^\s*PIN\s+} $line] } {
    set signal_pin 1
  } elseif { [regexp {^\s*USE\s+(POWER|GROUND)} $line] } {
    set signal_pin 0
  } elseif { [regexp {^\s*LAYER\s+(\S+)} $line match name] } {
    set pin_layer $name
  } elseif { $signal_pin && [regexp {^\s*RECT\s+} $line] } {
    set line [narrow_pin $line $pin_layer]
  }
  lappend narrowed $line
}

set open_lef $::env(TOP_OPEN_LEF)
file mkdir [file dirname $open_lef]
set stream [open $open_lef w]
puts $stream [join $narrowed "\n"]
set opened 0
dict for { layer rects } $obstructions {
  puts $stream "    LAYER $layer ;"
  set holes {}
  if { [dict exists $pins $layer] } {
    set holes [dict get $pins $layer]
  }
  foreach rect $rects {
    set pieces [subtract $rect $holes]
    if { [llength $pieces] != 1 } {
      incr opened
    }
    foreach piece $pieces {
      puts $stream "     RECT [join [lmap value $piece { to_microns $value }]] ;"
    }
  }
}
puts $stream [join [lrange $lines $obstruction_end end] "\n"]
close $stream
puts "open abstract: [dict size $pins] pin layers, $opened obstructions cut, written to $open_lef"

# Master swap
# The stand-in's library is removed once its instances use the routed abstract, so that only
# one dmap_chan master remains in the database.
set stand_in_master [$db findMaster dmap_chan]
set stand_in_library [$stand_in_master getLib]
read_lef $open_lef
set routed_master ""
foreach library [$db getLibs] {
  if { $library != $stand_in_library && [$library findMaster dmap_chan] != "NULL" } {
    set routed_master [$library findMaster dmap_chan]
  }
}
if { $routed_master == "" } {
  utl::error FLW 9411 "$open_lef holds no dmap_chan"
}
foreach dimension { getWidth getHeight } {
  if { [$routed_master $dimension] != [$stand_in_master $dimension] } {
    utl::error FLW 9412 "the routed dmap_chan is [to_microns [$routed_master getWidth]] x [to_microns [$routed_master getHeight]] um, the floorplan's [to_microns [$stand_in_master getWidth]] x [to_microns [$stand_in_master getHeight]] um"
  }
}

foreach inst [$block getInsts] {
  if { [$inst getMaster] == $stand_in_master } {
    if { ![$inst swapMaster $routed_master] } {
      utl::error FLW 9413 "[$inst getName] keeps the stand-in, since the pins differ"
    }
    puts "[$inst getName]: routed abstract"
  }
}
odb::dbLib_destroy $stand_in_library

global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/3_views.odb
