set placed_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set placed_file $::env(CHECK_ODB)
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Signal pins of a placed instance, as one bounding box in microns.
proc pin_extent {inst} {
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [um [$box xMin]])}]
    set y1 [expr {min($y1, [um [$box yMin]])}]
    set x2 [expr {max($x2, [um [$box xMax]])}]
    set y2 [expr {max($y2, [um [$box yMax]])}]
  }
  return [list $x1 $y1 $x2 $y2]
}

proc by_master {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# LIMITS
# The signal and supply top layers come from the specification's limits file.
set limits_file [file normalize [file join [file dirname [info script]] ../../signoff/rawenc_top.limits.toml]]
if {[info exists ::env(TOP_LIMITS)]} {
  set limits_file $::env(TOP_LIMITS)
}
if {![file readable $limits_file]} {
  puts "FAIL limits file $limits_file cannot be read"
  exit 1
}
set limits [read [open $limits_file]]
if {![regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] ||
    ![regexp -line {^\s*top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_layer]} {
  puts "FAIL $limits_file gives no top_layer or top_supply_layer"
  exit 1
}

# TARGETS
# Figures of the specification's floorplan. The outline is an L whose box is
# about 1.5 to 1, with a notch of a third of the width and two fifths of the
# height. Plain channels are 40 um at most, the spine about 120 um, and the
# output buffer's shared channel about 100 um.
set aspect_range {1.40 1.60}
set notch_width_range {0.31 0.36}
set notch_height_range {0.38 0.42}
set channel_max 40.0
set spine_range {100.0 140.0}
set buffer_channel_range {80.0 120.0}
set register_distance_max 100.0
set edge_tolerance 1.0
set pin_band 2.0
set density_max 0.70

# DESIGN
if {![file readable $placed_file]} {
  puts "FAIL placed database $placed_file cannot be read"
  exit 1
}
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "Checking $placed_file"

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend vertices [list [um [$point getX]] [um [$point getY]]]
}
set vertices [lsort -unique $vertices]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_width 0.0
set notch_height 0.0
foreach vertex $vertices {
  lassign $vertex x y
  if {$y == 0 && $x > 0 && $x < $width} {
    set notch_width $x
  }
  if {$x == 0 && $y > 0 && $y < $height} {
    set notch_height $y
  }
}
set expected [lsort [list [list 0.0 $notch_height] [list $notch_width $notch_height] [list $notch_width 0.0] \
  [list $width 0.0] [list $width $height] [list 0.0 $height]]]
if {[llength $vertices] != 6 || [lsort $vertices] ne $expected || [$die xMin] != 0 || [$die yMin] != 0} {
  fail "outline is not an L with its notch at the southwest corner: $vertices"
} else {
  set aspect [expr {$width / $height}]
  set notch_x [expr {$notch_width / $width}]
  set notch_y [expr {$notch_height / $height}]
  set summary [format "%.2f x %.2f um, ratio %.3f, notch %.3f W by %.3f H" $width $height $aspect $notch_x $notch_y]
  if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1] ||
      $notch_x < [lindex $notch_width_range 0] || $notch_x > [lindex $notch_width_range 1] ||
      $notch_y < [lindex $notch_height_range 0] || $notch_y > [lindex $notch_height_range 1]} {
    fail "outline $summary"
  } else {
    pass "outline $summary"
  }
}

# NOTCH
# Nothing of the design lies in the notch: no row, instance or pin.
set notch [list 0 0 [expr {round($notch_width * $dbu)}] [expr {round($notch_height * $dbu)}]]
set intruders {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    lappend intruders [$row getName]
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend intruders [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$notch]} {
        lappend intruders [$bterm getName]
      }
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] rows, instances or pins in the notch, first [lrange $intruders 0 4]"
} else {
  pass "notch is empty"
}

# PARTITIONS
# Planes 0 to 2 fill the north row in R0, plane 3 the southeast slot in MX,
# and each pin corridor faces the top logic between the rows.
set planes [by_master $block $::env(TOP_PLANE_MASTER)]
if {[llength $planes] != 4} {
  fail "[llength $planes] instances of $::env(TOP_PLANE_MASTER), expected 4"
} else {
  lassign $planes plane0 plane1 plane2 plane3
  set boxes [lmap inst $planes {$inst getBBox}]
  lassign $boxes box0 box1 box2 box3
  set orientations [lmap inst $planes {$inst getOrient}]
  if {$orientations ne {R0 R0 R0 MX}} {
    fail "partition orientations $orientations, expected R0 R0 R0 MX"
  } else {
    pass "partition orientations R0 R0 R0 MX"
  }

  set north_row [expr {[$box0 yMin] == [$box1 yMin] && [$box1 yMin] == [$box2 yMin]}]
  set columns [expr {[$box0 xMax] < [$box1 xMin] && [$box1 xMax] < [$box2 xMin]}]
  set southeast [expr {[$box3 xMin] == [$box2 xMin] && [$box3 yMax] < [$box2 yMin] && [$box3 yMin] < [$box1 yMin]}]
  if {!$north_row || !$columns || !$southeast} {
    fail "partition slots: north row $north_row, columns in order $columns, plane 3 below plane 2 $southeast"
  } else {
    pass "partition slots: three in the north row, one in the southeast slot"
  }

  set channels [list [um [expr {[$box1 xMin] - [$box0 xMax]}]] [um [expr {[$box2 xMin] - [$box1 xMax]}]] \
    [um [$box0 xMin]] [um [expr {[$die xMax] - [$box2 xMax]}]]]
  set widest [tcl::mathfunc::max {*}$channels]
  if {$widest > $channel_max} {
    fail [format "plain channel of %.2f um, over %.0f um (%s)" $widest $channel_max $channels]
  } else {
    pass [format "plain channels %s um, all at most %.0f um" $channels $channel_max]
  }

  set spine [um [expr {[$box2 yMin] - [$box3 yMax]}]]
  if {$spine < [lindex $spine_range 0] || $spine > [lindex $spine_range 1]} {
    fail [format "spine %.2f um, outside %s um" $spine $spine_range]
  } else {
    pass [format "spine %.2f um" $spine]
  }

  set spine_middle [expr {([$box2 yMin] + [$box3 yMax]) / 2}]
  set misplaced {}
  foreach inst $planes box $boxes {
    lassign [pin_extent $inst] x1 y1 x2 y2
    if {[$box yMin] > $spine_middle} {
      set facing [expr {$y2 - [um [$box yMin]] <= $pin_band}]
    } else {
      set facing [expr {[um [$box yMax]] - $y1 <= $pin_band}]
    }
    if {!$facing} {
      lappend misplaced [$inst getName]
    }
  }
  if {[llength $misplaced]} {
    fail "pin corridors not facing the spine: $misplaced"
  } else {
    pass "every partition pin corridor faces the spine"
  }
}

# OUTPUT BUFFER
# A 2 x 2 block on the die's south edge in the middle column. The outer pair is
# MX against the edge and the inner pair R0 above it, so that every signal pin
# faces the shared channel between them.
set buffers [by_master $block $::env(TOP_BUFFER_MASTER)]
if {[llength $buffers] != 4} {
  fail "[llength $buffers] instances of $::env(TOP_BUFFER_MASTER), expected 4"
} elseif {[llength $planes] == 4} {
  lassign $buffers outer0 outer1 inner0 inner1
  set orientations [lmap inst $buffers {$inst getOrient}]
  if {$orientations ne {MX MX R0 R0}} {
    fail "output buffer orientations $orientations, expected MX MX R0 R0"
  } else {
    pass "output buffer orientations MX MX R0 R0"
  }

  set core [$block getCoreArea]
  set misplaced {}
  foreach inst [list $outer0 $outer1] {
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMin] + $edge_tolerance * $dbu || [$box xMin] < [$box1 xMin] || [$box xMax] > [$box1 xMax]} {
      lappend misplaced [$inst getName]
    }
  }
  foreach inner [list $inner0 $inner1] outer [list $outer0 $outer1] {
    if {[[$inner getBBox] xMin] != [[$outer getBBox] xMin] || [[$inner getBBox] yMin] <= [[$outer getBBox] yMax]} {
      lappend misplaced [$inner getName]
    }
  }
  if {[llength $misplaced]} {
    fail "output buffer not a 2 x 2 block on the south edge of the middle column: $misplaced"
  } else {
    pass "output buffer is a 2 x 2 block on the south edge of the middle column"
  }

  set facing 1
  set channel_bottom -1e12
  set channel_top 1e12
  foreach inst [list $outer0 $outer1] {
    lassign [pin_extent $inst] x1 y1 x2 y2
    set top [um [[$inst getBBox] yMax]]
    set facing [expr {$facing && $top - $y1 <= $pin_band}]
    set channel_bottom [expr {max($channel_bottom, $top)}]
  }
  foreach inst [list $inner0 $inner1] {
    lassign [pin_extent $inst] x1 y1 x2 y2
    set bottom [um [[$inst getBBox] yMin]]
    set facing [expr {$facing && $y2 - $bottom <= $pin_band}]
    set channel_top [expr {min($channel_top, $bottom)}]
  }
  set shared [expr {$channel_top - $channel_bottom}]
  if {!$facing} {
    fail "output buffer pins do not all face the shared channel"
  } elseif {$shared < [lindex $buffer_channel_range 0] || $shared > [lindex $buffer_channel_range 1]} {
    fail [format "output buffer shared channel %.2f um, outside %s um" $shared $buffer_channel_range]
  } else {
    pass [format "output buffer pins face a shared channel of %.2f um" $shared]
  }
}

# PIN SIDES
# The pixel bus lies on the notch's north and east edges, the output stream on
# the east edge, and clocks, resets and test ports on the west edge above the
# notch.
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend wrong "$name (unplaced)"
    continue
  }
  set box [$bterm getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {[string match pix_* $name]} {
    set on_north [expr {abs($y1 - $notch_height) < $edge_tolerance && $x2 <= $notch_width}]
    set on_east [expr {abs($x1 - $notch_width) < $edge_tolerance && $y2 <= $notch_height}]
    set right [expr {$on_north || $on_east}]
  } elseif {[string match out_* $name]} {
    set right [expr {abs($x2 - $width) < $edge_tolerance}]
  } else {
    set right [expr {$x1 < $edge_tolerance && $y1 >= $notch_height}]
  }
  if {!$right} {
    lappend wrong [format "%s (%.2f, %.2f)" $name $x1 $y1]
  }
}
if {[llength $wrong]} {
  fail "[llength $wrong] of $count pins off their edge, first [lrange $wrong 0 4]"
} else {
  pass "all $count signal pins on their edges"
}

# PORT REGISTERS
# A register on a pixel or output stream port sits next to its pin.
set far {}
set registered 0
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pix_* $name] && ![string match out_* $name]} {
    continue
  }
  set pin [$bterm getBBox]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {!($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
      continue
    }
    # An output driven by a 2:1 mux counts the registers whose only load is
    # that mux, apart from the scan input of the next flop in the chain.
    if {$input} {
      continue
    }
    foreach mux_input [$inst getITerms] {
      if {![$mux_input isInputSignal] || [$mux_input getNet] eq "NULL"} {
        continue
      }
      set loads 0
      set register ""
      foreach other [[$mux_input getNet] getITerms] {
        if {[$other isInputSignal] && [[$other getMTerm] getName] ne "SCD"} {
          incr loads
        } elseif {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
          set register [$other getInst]
        }
      }
      if {$register ne "" && $loads == 1} {
        lappend registers $register
      }
    }
  }
  set found [llength $registers]
  foreach inst [lsort -unique $registers] {
    set box [$inst getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$pin xCenter]) + abs(([$box yMin] + [$box yMax]) / 2 - [$pin yCenter])}]]
    if {$distance > $register_distance_max} {
      lappend far [format "%s %.0f um" $name $distance]
    }
  }
  if {$found} {
    incr registered
  } else {
    lappend unregistered $name
  }
}
if {[llength $far]} {
  fail "[llength $far] port registers over $register_distance_max um from their pins, first [lrange $far 0 4]"
} else {
  pass "$registered port registers within $register_distance_max um of their pins"
}
if {[llength $unregistered]} {
  puts "NOTE ports without a register at the pin: $unregistered"
}

# KEEP-OUTS
# No standard cell lies in a plain channel or margin beside a partition. The
# strips reach the narrowest channel to each side and the die edge on the side
# away from the spine.
if {[llength $planes] == 4} {
  set reach [expr {round([tcl::mathfunc::min {*}$channels] * $dbu)}]
  set strips {}
  foreach box $boxes inst $planes {
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    if {[$inst getOrient] eq "R0"} {
      lappend strips [list $x1 [$box yMin] $x2 [$die yMax]]
    } else {
      lappend strips [list $x1 [$die yMin] $x2 [$box yMax]]
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach strip $strips {
      if {[overlaps [$inst getBBox] {*}$strip]} {
        lappend inside [$inst getName]
        break
      }
    }
  }
  if {[llength $inside]} {
    fail "[llength $inside] cells in plain channels, first [lrange $inside 0 4]"
  } else {
    pass "plain channels and margins hold no cells"
  }
}

# RAIL VIAS
# No point of a Metal1 rail lies further from a via stack than the TopMetal1
# strap pitch of its net over the top's regions.
source [file dirname [info script]]/rail_vias.tcl
foreach item [rail_via_summary $block $::env(TOP_TM1_PITCH)] {
  lassign $item net worst y over rails
  set line [format "%s rails: farthest point %.2f um from a via stack (rail at y %.2f um), limit %.2f um" $net $worst $y $::env(TOP_TM1_PITCH)]
  if {$over} {
    fail "$line, $over of $rails rails over"
  } else {
    pass $line
  }
}

# ROUTING LAYERS
# Signals use the flow's routing layers, which end at the specification's top
# layer. Only supply wires go above it, and none above the supply top layer.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$max_level != $top_level} {
  fail "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is not the top layer $top_layer"
} else {
  pass "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

set wrong {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $min_level || $level > $max_level} {
        lappend wrong "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend wrong "[$net getName] wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}
if {[llength $wrong]} {
  fail "[llength $wrong] signal pins or wires outside the routing layers, first [lrange $wrong 0 4]"
} else {
  pass "signal pins and wires within the routing layers"
}

set supply_area 0.0
set wrong {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $supply_level} {
        lappend wrong "[$net getName] [$layer getName]"
      }
      if {[$layer getName] eq $supply_layer} {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend wrong "[$net getName] [$layer getName]"
        }
        set supply_area [expr {$supply_area + [um [$box getDX]] * [um [$box getDY]]}]
      }
    }
  }
}
set die_area [expr {$width * $height - $notch_width * $notch_height}]
set density [expr {$supply_area / $die_area}]
if {[llength $wrong]} {
  fail "[llength $wrong] special wires above $supply_layer or signals on it, first [lrange $wrong 0 4]"
} elseif {$density > $density_max} {
  fail [format "%s supply density %.1f%%, over %.0f%%" $supply_layer [expr {100 * $density}] [expr {100 * $density_max}]]
} else {
  pass [format "supply only on %s, density %.1f%%" $supply_layer [expr {100 * $density}]]
}

# UTILIZATION
# Reported only. The top is sized by its partitions, not by its own logic.
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "NOTE standard cells %.0f um2, %.1f%% of the die outside the partitions" \
  $cell_area [expr {100 * $cell_area / ($die_area - 4 * [um [$box0 getDX]] * [um [$box0 getDY]])}]]

if {$failures} {
  puts "top floorplan check: $failures failed"
  exit 1
}
puts "top floorplan check: all passed"
