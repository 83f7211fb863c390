# Outline targets of a placed partition or top: utilization, aspect ratio, plain channels
# Usage: OUTLINE_DATABASE=placed.odb [OUTLINE_LIMITS=file] openroad -exit -no_init scripts/check_outline.tcl
set failures 0

proc check { passed line } {
  if { $passed } {
    puts "pass  $line"
  } else {
    puts "FAIL  $line"
    incr ::failures
  }
}

# Targets of the specification
# The outline is sized for the cells grown by 15% at 53% of the core, so a database at
# any stage up to the clock tree reads between 53 / 1.15 = 46.1% and 53%. The aspect
# tolerance is 3%, because the top's width is whole partitions plus site-rounded columns
# and every core height is whole rows, which moves the ratio by about 1% (the partition's
# core is 1.4975:1).
set limits [dict create \
  utilization 53.0 \
  growth 1.15 \
  density 53.0 \
  aspect_dmap_chan 1.5 \
  aspect_dmap_top 6.0 \
  aspect_tolerance 3.0 \
  channel 12.0]

# A limits file may tighten or replace any of them, one name and value a line
if { [info exists ::env(OUTLINE_LIMITS)] } {
  set stream [open $::env(OUTLINE_LIMITS)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*([a-z_]+)\s+([0-9.]+)\s*$} $line -> name value] } {
      dict set limits $name $value
    }
  }
  close $stream
}

read_db $::env(OUTLINE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set design [$block getName]

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# Cells and hard blocks
set hard_blocks {}
set block_area 0.0
set cell_area 0.0
set logic_area 0.0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend hard_blocks $inst
    set block_area [expr { $block_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    if { ![string match *WELLTAP* [$master getType]] && [$inst isPlaced] } {
      set logic_area [expr { $logic_area + $area }]
      lappend logic_cells $inst
    }
  }
}

# Utilization
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $block_area) / $core_area }]
set maximum [dict get $limits utilization]
set minimum [expr { $maximum / [dict get $limits growth] }]
if { $design == "dmap_top" } {
  # The top's core is set by its row of partitions and rings at 6:1, so its target is the
  # density of its own cells in the core that the hard blocks leave free
  puts [format "info  utilization %.2f%% (cells and taps %.0f um2, hard blocks %.0f um2, core %.0f um2), not held" \
    $utilization $cell_area $block_area $core_area]
  set density [expr { 100.0 * $cell_area / ($core_area - $block_area) }]
  check [expr { $density <= [dict get $limits density] }] [format \
    "cell density %.2f%% of the %.0f um2 free of hard blocks, limit %.1f%%" \
    $density [expr { $core_area - $block_area }] [dict get $limits density]]
} else {
  check [expr { $utilization <= $maximum && $utilization >= $minimum }] [format \
    "utilization %.2f%% (cells and taps %.0f um2, hard blocks %.0f um2, core %.0f um2), limits %.1f%% to %.1f%%" \
    $utilization $cell_area $block_area $core_area $minimum $maximum]
}

# Aspect ratio of the core
set aspect [expr { double([$core dx]) / [$core dy] }]
if { ![dict exists $limits aspect_$design] } {
  check 0 "aspect ratio: no target for $design"
} else {
  set target [dict get $limits aspect_$design]
  set tolerance [expr { $target * [dict get $limits aspect_tolerance] / 100.0 }]
  check [expr { abs($aspect - $target) <= $tolerance }] [format \
    "aspect ratio %.3f:1 (core %.2f x %.2f um), target %.2f:1 within %.3f" \
    $aspect [microns [$core dx]] [microns [$core dy]] $target $tolerance]
}

# Channels between hard blocks
# Two blocks face each other across a channel wherever no third block stands between them.
# A channel counts as plain when its cell fill is below half the average fill of the core
# outside the hard blocks, since the placer puts logic at a common density wherever the
# netlist wants it; a plain channel is held to the width limit.
proc overlap { low_a high_a low_b high_b } {
  return [expr { min($high_a, $high_b) > max($low_a, $low_b) }]
}

proc subtract { intervals low high } {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if { $high <= $start || $low >= $end } {
      lappend result $interval
      continue
    }
    if { $low > $start } {
      lappend result [list $start $low]
    }
    if { $high < $end } {
      lappend result [list $high $end]
    }
  }
  return $result
}

proc cell_fill { left bottom right top } {
  set filled 0.0
  foreach inst $::logic_cells {
    set box [$inst getBBox]
    set width [expr { min([$box xMax], $right) - max([$box xMin], $left) }]
    set height [expr { min([$box yMax], $top) - max([$box yMin], $bottom) }]
    if { $width > 0 && $height > 0 } {
      set filled [expr { $filled + double($width) * $height }]
    }
  }
  return [expr { $filled / (double($right - $left) * ($top - $bottom)) }]
}

set free_area [expr { $core_area - $block_area }]
set average_fill [expr { $logic_area / $free_area }]
set channel_limit [dict get $limits channel]
set channels 0
check [expr { $average_fill > 0 }] [format "average cell fill outside the hard blocks %.1f%%%s" \
  [expr { 100.0 * $average_fill }] [expr { $average_fill > 0 ? "" : ", so no channel can be told plain" }]]

foreach west $hard_blocks {
  foreach east $hard_blocks {
    if { $west == $east } {
      continue
    }
    foreach axis {x y} {
      set a [$west getBBox]
      set b [$east getBBox]
      if { $axis == "x" } {
        set gap_low [$a xMax]
        set gap_high [$b xMin]
        set span_low [expr { max([$a yMin], [$b yMin]) }]
        set span_high [expr { min([$a yMax], [$b yMax]) }]
      } else {
        set gap_low [$a yMax]
        set gap_high [$b yMin]
        set span_low [expr { max([$a xMin], [$b xMin]) }]
        set span_high [expr { min([$a xMax], [$b xMax]) }]
      }
      if { $gap_high <= $gap_low || $span_high <= $span_low } {
        continue
      }
      set spans [list [list $span_low $span_high]]
      foreach other $hard_blocks {
        set box [$other getBBox]
        if { $axis == "x" && [overlap $gap_low $gap_high [$box xMin] [$box xMax]] } {
          set spans [subtract $spans [$box yMin] [$box yMax]]
        } elseif { $axis == "y" && [overlap $gap_low $gap_high [$box yMin] [$box yMax]] } {
          set spans [subtract $spans [$box xMin] [$box xMax]]
        }
      }
      foreach span $spans {
        lassign $span low high
        if { $axis == "x" } {
          set fill [cell_fill $gap_low $low $gap_high $high]
        } else {
          set fill [cell_fill $low $gap_low $high $gap_high]
        }
        set width [microns [expr { $gap_high - $gap_low }]]
        set plain [expr { $fill < $average_fill / 2.0 }]
        check [expr { !$plain || $width <= $channel_limit }] [format \
          "channel %s | %s: %.2f um wide, %.2f um long, cell fill %.1f%%, %s (limit %.1f um where plain)" \
          [$west getName] [$east getName] $width [microns [expr { $high - $low }]] \
          [expr { 100.0 * $fill }] [expr { $plain ? "plain" : "logic" }] $channel_limit]
        incr channels
      }
    }
  }
}
puts "$channels channels between [llength $hard_blocks] hard blocks"

if { $failures > 0 } {
  puts "check_outline: $failures failures on $design"
  exit 1
}
puts "check_outline: passed on $design"
