# dmap_chan floorplan and scan targets, held against a placed database and the flow settings
# Usage: CHECK_DATABASE=placed.odb CHECK_CONFIG=config.mk openroad -exit scripts/check_floorplan.tcl
set database $::env(CHECK_DATABASE)
set config $::env(CHECK_CONFIG)
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

# Flow settings
set settings [dict create]
set stream [open $config]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $stream

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $::settings $name]
}

# Targets of the specification
set frozen_core {200.232 133.650}
set frozen_die {202.392 135.810}
set target_utilization 53.0
set utilization_tolerance 6.0
set target_aspect 1.5
set pin_sides {
  in_* west
  scan_in* west
  out_* south
  cfg_* north
  scan_out* east
}

lassign [setting CHAN_CORE_SIZE] core_width_setting core_height_setting
lassign $frozen_core frozen_width frozen_height
if { $core_width_setting != $frozen_width || $core_height_setting != $frozen_height } {
  fail "CHAN_CORE_SIZE is '[setting CHAN_CORE_SIZE]', not the frozen $frozen_core"
}
if { [setting CHAN_UTILIZATION] != $target_utilization } {
  fail "CHAN_UTILIZATION is [setting CHAN_UTILIZATION], not $target_utilization"
}
if { [setting CHAN_ASPECT_RATIO] != $target_aspect } {
  fail "CHAN_ASPECT_RATIO is [setting CHAN_ASPECT_RATIO], not $target_aspect"
}
if { [setting MAX_ROUTING_LAYER] != "M6" } {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M6"
}
lassign [setting CHAN_MACRO_HALO] halo_x halo_y
if { !($halo_x > 0 && $halo_y > 0) } {
  fail "CHAN_MACRO_HALO gives no keep-out around the macros"
}
foreach {pattern side} $pin_sides {
  set setting_name CHAN_PINS_[string toupper $side]
  if { [lsearch -exact [setting $setting_name] $pattern] < 0 } {
    fail "$setting_name does not hold $pattern"
  }
}

# Database
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# Utilization and outline
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set used_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set used_area [expr { $used_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set utilization [expr { 100.0 * $used_area / $core_area }]
set aspect [expr { double([$core dx]) / [$core dy] }]
puts [format "core %.2f x %.2f um, utilization %.1f%%, aspect %.2f" \
  [microns [$core dx]] [microns [$core dy]] $utilization $aspect]
if { abs($utilization - $target_utilization) > $utilization_tolerance } {
  fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" \
    $utilization $utilization_tolerance $target_utilization]
}
if { abs($aspect - $target_aspect) > 0.05 } {
  fail [format "core aspect %.2f is not %.2f" $aspect $target_aspect]
}
lassign $frozen_die die_width die_height
if { [$die dx] != round($die_width * $dbu) || [$die dy] != round($die_height * $dbu) } {
  fail [format "die %.3f x %.3f um is not the frozen %.3f x %.3f um" \
    [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
}

# Keep-outs
# Rows are cut around each macro by its halo, so no row may enter a keep-out. Once the
# cells are legal (every cell on a site), none may lie in a keep-out either; a global
# placement is held to the rows alone.
set halo_x_dbu [expr { round($halo_x * $dbu) }]
set halo_y_dbu [expr { round($halo_y * $dbu) }]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock]
       && (($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0) } {
    set legal 0
    break
  }
}
if { !$legal } {
  puts "cells are not legalized yet, so keep-outs are judged by the rows alone"
}

proc overlaps { box left bottom right top } {
  return [expr { min([$box xMax], $right) > max([$box xMin], $left)
                 && min([$box yMax], $top) > max([$box yMin], $bottom) }]
}

foreach macro $macros {
  set box [$macro getBBox]
  set left [expr { [$box xMin] - $halo_x_dbu }]
  set right [expr { [$box xMax] + $halo_x_dbu }]
  set bottom [expr { [$box yMin] - $halo_y_dbu }]
  set top [expr { [$box yMax] + $halo_y_dbu }]
  foreach row [$block getRows] {
    if { [overlaps [$row getBBox] $left $bottom $right $top] } {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
  if { !$legal } {
    continue
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && ![[$inst getMaster] isBlock]
         && [overlaps [$inst getBBox] $left $bottom $right $top] } {
      incr intruders
    }
  }
  if { $intruders > 0 } {
    fail "$intruders cells inside the keep-out of [$macro getName]"
  }
}

# Macro orientation
# A fakeram has its pins on its west edge when unmirrored, so R0 faces west and MY faces
# east. In front of the pin edge there must be a logic band at least 20 um wide, free of
# other macros, inside the core.
set band [expr { round(20.0 * $dbu) }]
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  if { $orient == "R0" } {
    set front_left [expr { [$box xMin] - $band }]
    set front_right [$box xMin]
  } elseif { $orient == "MY" } {
    set front_left [$box xMax]
    set front_right [expr { [$box xMax] + $band }]
  } else {
    fail "[$macro getName] is not upright ($orient)"
    continue
  }
  if { $front_left < [$core xMin] || $front_right > [$core xMax] } {
    fail "[$macro getName] faces the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $macro
         && min($front_right, [$other_box xMax]) > max($front_left, [$other_box xMin])
         && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin]) } {
      fail "[$macro getName] faces [$other getName]"
    }
  }
}

# Pin sides
proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] <= [$die xMin] } {
        return west
      }
      if { [$box xMax] >= [$die xMax] } {
        return east
      }
      if { [$box yMin] <= [$die yMin] } {
        return south
      }
      if { [$box yMax] >= [$die yMax] } {
        return north
      }
    }
  }
  return none
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {pattern side} $pin_sides {
    if { [string match $pattern $name] } {
      set placed_side [pin_side $bterm]
      if { $placed_side != $side } {
        fail "pin $name is on the $placed_side edge, not $side"
      }
      break
    }
  }
}

# Routing layers
# Signal pins and supply pins stay on M6 or below, and the supply pins are on M6.
set top_routing [[[ord::get_db] getTech] findLayer M6]
foreach bterm [$block getBTerms] {
  set supply [expr { [[$bterm getNet] getSigType] in {POWER GROUND} }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > [$top_routing getRoutingLevel] } {
        fail "pin [$bterm getName] is on [$layer getName]"
      }
      if { $supply && [$layer getName] != "M6" } {
        fail "supply pin [$bterm getName] is on [$layer getName], not M6"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getTechVia]
        if { $via == "NULL" } {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if { [$layer getRoutingLevel] > [$top_routing getRoutingLevel] } {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# Scan flops
# SE reaches scan_en through the buffers that repair puts on its fanout.
proc source_net { net } {
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name] } {
    fail "[$inst getName] is a flop without scan ($master_name)"
  } elseif { [string match SDF* $master_name] } {
    incr scan_flops
    set enable_net [source_net [[$inst findITerm SE] getNet]]
    if { $enable_net != $scan_enable } {
      fail "scan flop [$inst getName] has its SE off scan_en"
    }
  }
}
puts "scan flops: $scan_flops"
if { $scan_flops == 0 } {
  fail "no scan flops"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
