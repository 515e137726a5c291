# A trunk can keep its double width right onto a partition's clock pin
# that is only a plain wire wide, and the wide end then overlaps the
# partition's obstruction on both sides of the pin. The router counts no
# violation there, as it takes that obstruction for the pin's own. Such a
# path is drawn again at the layer's own width, as the router draws the last
# stretch to the other partitions' pins. It is a single segment that ends
# on the pin.

# The decoder gives Tcl no corners of a rectangle, so they are read from the
# wire's own data, in the same order.
proc wire_rects {wire} {
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  return $rects
}

# The wire as a list of steps, each a list whose first item names the kind.
proc wire_steps {wire} {
  set rects [wire_rects $wire]
  set steps {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list PATH [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list JUNCTION [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list SHORT [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend steps [list VWIRE [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_RULE {
        lappend steps [list RULE [$decoder getRule]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list POINT {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list POINT_EXT {*}[lrange [$decoder getPoint_ext] 0 2]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list VIA [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list TECH_VIA [$decoder getTechVia]]
      } $odb::dbWireDecoder_RECT {
        set rects [lassign $rects rect]
        lappend steps [list RECT {*}$rect]
      } $odb::dbWireDecoder_ITERM {
        lappend steps [list ITERM [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list BTERM [$decoder getBTerm]]
      } default {
        odb::delete_dbWireDecoder $decoder
        utl::error FLW 963 "Wire step $opcode of [[$wire getNet] getName] is not handled."
      }
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $rects]} {
    utl::error FLW 962 "Rectangles of [[$wire getNet] getName] left over after decoding."
  }
  return $steps
}

# The wire is written again from its steps, without the rule on the paths
# whose indices are given.
proc write_wire_steps {wire steps plain_paths} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set path -1
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set step [lindex $steps $index]
    set kind [lindex $step 0]
    if {$kind in {PATH JUNCTION SHORT VWIRE}} {
      incr path
      set next [lindex $steps [expr {$index + 1}]]
      set rule {}
      if {[lindex $next 0] eq "RULE" && $path ni $plain_paths} {
        set rule [list [lindex $next 1]]
      }
      switch -- $kind {
        PATH {$encoder newPath [lindex $step 1] [lindex $step 2] {*}$rule}
        JUNCTION {$encoder newPath [lindex $step 1] [lindex $step 3] {*}$rule}
        SHORT {$encoder newPathShort [lindex $step 1] [lindex $step 2] [lindex $step 3] {*}$rule}
        VWIRE {$encoder newPathVirtualWire [lindex $step 1] [lindex $step 2] [lindex $step 3] {*}$rule}
      }
      continue
    }
    switch -- $kind {
      RULE {}
      POINT {$encoder addPoint [lindex $step 1] [lindex $step 2]}
      POINT_EXT {$encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3]}
      VIA {$encoder addVia [lindex $step 1]}
      TECH_VIA {$encoder addTechVia [lindex $step 1]}
      RECT {$encoder addRect {*}[lrange $step 1 4]}
      ITERM {$encoder addITerm [lindex $step 1]}
      BTERM {$encoder addBTerm [lindex $step 1]}
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Indices of the ruled single-segment paths with an end inside one of the
# given boxes on their layer, as {layer x0 y0 x1 y1}.
proc pin_end_paths {steps boxes} {
  set found {}
  set path -1
  set layer NULL
  set ruled 0
  set points {}
  set other 0
  lappend steps [list PATH NULL {}]
  foreach step $steps {
    set kind [lindex $step 0]
    if {$kind in {PATH JUNCTION SHORT VWIRE}} {
      if {$ruled && !$other && [llength $points] == 2} {
        foreach point $points {
          lassign $point x y
          foreach box $boxes {
            lassign $box box_layer x0 y0 x1 y1
            if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              lappend found $path
            }
          }
        }
      }
      incr path
      set layer [expr {$kind eq "PATH" ? [lindex $step 1] : [lindex $step 2]}]
      set ruled 0
      set points {}
      set other [expr {$kind ne "PATH"}]
    } elseif {$kind eq "RULE"} {
      set ruled 1
    } elseif {$kind in {POINT POINT_EXT}} {
      lappend points [lrange $step 1 2]
    } else {
      set other 1
    }
  }
  return [lsort -unique -integer $found]
}

set narrowed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(TOP_PLANE_MASTER)} {
      continue
    }
    # A partition pin is one shape on one layer. A pin at least as wide as
    # the rule takes the ruled wire as it is.
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set layer_rule [[$net getNonDefaultRule] getLayerRule $layer]
    if {$layer_rule ne "NULL" && min([$box dx], [$box dy]) >= [$layer_rule getWidth]} {
      continue
    }
    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    continue
  }
  set steps [wire_steps [$net getWire]]
  set paths [pin_end_paths $steps $boxes]
  if {![llength $paths]} {
    continue
  }
  write_wire_steps [$net getWire] $steps $paths
  incr narrowed [llength $paths]
  utl::info FLW 961 "[$net getName]: [llength $paths] wide path ends on a partition pin drawn at the layer's width."
}
utl::info FLW 960 "$narrowed trunk ends at partition pins narrowed."
