set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# TRUNK NETS
# Every net from the core_clk port to a partition clock pin, found backwards
# from the pins through the buffers that drive them.
set port_net [[$block findBTerm core_clk] getNet]
set trunk_nets [list $port_net]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_PLANE_MASTER)} {
    continue
  }
  set net [[$inst findITerm core_clk] getNet]
  while {$net ni $trunk_nets} {
    lappend trunk_nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 990 "Clock trunk net [$net getName] has no driving cell."
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# RULE
# Twice the minimum width on every signal layer, and the partition clock
# pin's width on Metal4. The spine stays at twice the minimum: the
# extraction rules hold one width a layer, so a wider wire would only add
# capacitance in the extracted trunk.
set widths {}
set spacings {}
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_layer} {
    continue
  }
  set name [$layer getName]
  set width [expr {2.0 * [$layer getWidth] / $dbu}]
  if {$name eq "Metal4"} {
    set width $::env(TOP_TRUNK_STUB_WIDTH)
  }
  lappend widths $name $width
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
if {[$block findNonDefaultRule clock_spine] eq "NULL"} {
  create_ndr -name clock_spine -width $widths -spacing $spacings
}
set rule [$block findNonDefaultRule clock_spine]

# VIAS
# Two cuts side by side, with landing shapes 0.7 by 0.4 um on Metal2 to
# Metal5. On Metal1 the landing stays 0.29 um tall, so that it fits inside
# a buffer's A pin and the bar of its X pin.
proc trunk_via {cut_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set cut [$tech findLayer $cut_name]
  set via [$block findVia trunk_$cut_name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block trunk_$cut_name]
  foreach x {-300 110} {
    odb::dbBox_create $via $cut $x -95 [expr {$x + 190}] 95
  }
  set bottom [$cut getLowerLayer]
  set half_height [expr {[$bottom getName] eq "Metal1" ? 145 : 200}]
  odb::dbBox_create $via $bottom -350 -$half_height 350 $half_height
  odb::dbBox_create $via [$cut getUpperLayer] -350 -200 350 200
  return $via
}

set vias {}
foreach cut_name {Via1 Via2 Via3 Via4} {
  dict set vias [[[$tech findLayer $cut_name] getLowerLayer] getName] [trunk_via $cut_name]
}
set metal1 [$tech findLayer Metal1]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]

# Each wire piece is a path of its own: one via, or one straight segment.
proc trunk_segment {encoder layer x1 y1 x2 y2} {
  $encoder newPath $layer FIXED [$::rule getLayerRule $layer]
  $encoder addPoint [expr {round($x1)}] [expr {round($y1)}]
  $encoder addPoint [expr {round($x2)}] [expr {round($y2)}]
}

# Vias at one point from the bottom layer up to the top layer.
proc trunk_stack {encoder x y bottom top} {
  set layer $bottom
  while {[$layer getName] ne [$top getName]} {
    $encoder newPath $layer FIXED
    $encoder addPoint [expr {round($x)}] [expr {round($y)}]
    $encoder addVia [dict get $::vias [$layer getName]]
    set layer [[$layer getUpperLayer] getUpperLayer]
  }
}

# A point on a cell pin where a trunk stack lands: inside a Metal1 shape of
# the pin that holds the Metal1 landing, at its middle height and as near
# to the wanted x as the shape allows.
proc trunk_access {iterm want_x} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set best {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      if {$x2 - $x1 < 700 || $y2 - $y1 < 290} {
        continue
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {[$box xMax] - $x2}] [expr {[$box xMax] - $x1}]] x1 x2
      } else {
        lassign [list [expr {[$box xMin] + $x1}] [expr {[$box xMin] + $x2}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {[$box yMax] - $y2}] [expr {[$box yMax] - $y1}]] y1 y2
      } else {
        lassign [list [expr {[$box yMin] + $y1}] [expr {[$box yMin] + $y2}]] y1 y2
      }
      set x [expr {min(max($want_x, $x1 + 350), $x2 - 350)}]
      set y [expr {($y1 + $y2) / 2}]
      if {![llength $best] || abs($x - $want_x) < abs([lindex $best 0] - $want_x)} {
        set best [list $x $y]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 991 "No Metal1 shape of [$inst getName]/[[$iterm getMTerm] getName] holds a trunk via."
  }
  return $best
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DRAWING
# The port's net runs on the port's own layer to the root buffer and drops
# to its A pin. A partition's net rises from its buffer's X pin on Metal4
# to the partition pin. Any other net rises from its driver on Metal4 to
# the row of its loads, runs along that row on Metal5 and drops into each
# load's A pin. A net with an extension (trunk_extensions, net name to length) continues past its
# farthest load by that length, which balances its arm.
set drawn 0
foreach net $trunk_nets {
  set loads {}
  set partition_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin $iterm
    } else {
      lappend loads $iterm
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire

  if {$net eq $port_net} {
    if {[llength $loads] != 1} {
      utl::error FLW 992 "The core_clk port must drive one buffer, found [llength $loads] loads."
    }
    set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set pin_box [lindex [$bpin getBoxes] 0]
    set pin_layer [$pin_box getTechLayer]
    lassign [centre $pin_box] port_x port_y
    lassign [centre [[lindex $loads 0] getBBox]] load_x
    lassign [trunk_access [lindex $loads 0] $load_x] load_x load_y
    set below [[$pin_layer getLowerLayer] getLowerLayer]
    trunk_segment $encoder $pin_layer $port_x $port_y $load_x $port_y
    trunk_stack $encoder $load_x $port_y $below $pin_layer
    if {$load_y != $port_y} {
      trunk_segment $encoder $below $load_x $port_y $load_x $load_y
    }
    trunk_stack $encoder $load_x $load_y $metal1 $below
  } elseif {$partition_pin ne ""} {
    set driver [$net getFirstOutput]
    lassign [centre [$partition_pin getBBox]] pin_x pin_y
    lassign [trunk_access $driver $pin_x] x y
    trunk_stack $encoder $x $y $metal1 $metal4
    if {$x == $pin_x} {
      trunk_segment $encoder $metal4 $x $y $pin_x $pin_y
    } else {
      # A second partition buffer in front of the same pin x jogs on Metal5
      # one row towards its pin, clear of the spine.
      set row_height [[[$driver getInst] getMaster] getHeight]
      set row_centre [lindex [centre [[$driver getInst] getBBox]] 1]
      set jog_y [expr {$row_centre + ($pin_y > $y ? $row_height : -$row_height)}]
      trunk_segment $encoder $metal4 $x $y $x $jog_y
      trunk_stack $encoder $x $jog_y $metal4 $metal5
      trunk_segment $encoder $metal5 $x $jog_y $pin_x $jog_y
      trunk_stack $encoder $pin_x $jog_y $metal4 $metal5
      trunk_segment $encoder $metal4 $pin_x $jog_y $pin_x $pin_y
    }
  } else {
    set driver [$net getFirstOutput]
    set row_centres [lsort -unique [lmap load $loads {lindex [centre [[$load getInst] getBBox]] 1}]]
    if {[llength $row_centres] != 1} {
      utl::error FLW 993 "The loads of clock trunk net [$net getName] are not in one row."
    }
    set line_y [lindex $row_centres 0]
    lassign [trunk_access $driver [lindex [centre [$driver getBBox]] 0]] x y
    trunk_stack $encoder $x $y $metal1 $metal4
    trunk_segment $encoder $metal4 $x $y $x $line_y
    trunk_stack $encoder $x $line_y $metal4 $metal5
    set xs [list $x]
    foreach load $loads {
      lassign [trunk_access $load [lindex [centre [$load getBBox]] 0]] load_x load_y
      trunk_stack $encoder $load_x $load_y $metal1 $metal5
      lappend xs $load_x
    }
    set west_x [tcl::mathfunc::min {*}$xs]
    set east_x [tcl::mathfunc::max {*}$xs]
    if {[dict exists $::trunk_extensions [$net getName]]} {
      set extension [dict get $::trunk_extensions [$net getName]]
      if {$east_x - $x > $x - $west_x} {
        set east_x [expr {$east_x + $extension}]
      } else {
        set west_x [expr {$west_x - $extension}]
      }
    }
    trunk_segment $encoder $metal5 $west_x $line_y $east_x $line_y
  }

  $encoder end
  odb::delete_dbWireEncoder $encoder
  $net setNonDefaultRule $rule
  incr drawn
}
utl::info FLW 994 "$drawn clock trunk nets drawn as fixed wires."
