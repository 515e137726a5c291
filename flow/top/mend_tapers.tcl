# Where the router tapers a double-width trunk down to a via, a taper shorter
# than the layer's spacing leaves a notch between the end of the wide wire and
# the via's enclosure, which is wider than the taper. The notch is filled with
# a patch of the trunk's width from the enclosure's far edge to the wide wire.
# The router counts such a spot clean, so the patch is drawn here.

proc taper_point {decoder opcode} {
  if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
    return [lrange [$decoder getPoint_ext] 0 1]
  }
  return [$decoder getPoint]
}

set tech [ord::get_db_tech]
set patches 0

foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule eq "NULL" || $wire eq "NULL"} {
    continue
  }

  # SEGMENTS AND VIA ENCLOSURES
  # A segment is {layer wide x1 y1 x2 y2}, an enclosure {layer x y half_x half_y}.
  set segments {}
  set enclosures {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set wide 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set wide [expr {[$decoder peek] == $odb::dbWireDecoder_RULE}]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [taper_point $decoder $opcode]
      if {[llength $last]} {
        lappend segments [list $layer $wide {*}$last {*}$point]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {[$box_layer getType] eq "ROUTING"} {
          lappend enclosures [list $box_layer {*}$last [expr {([$box xMax] - [$box xMin]) / 2}] \
            [expr {([$box yMax] - [$box yMin]) / 2}]]
        }
      }
    }
  }
  odb::delete_dbWireDecoder $decoder

  # NOTCHES
  foreach taper $segments {
    lassign $taper layer wide x1 y1 x2 y2
    if {$wide} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set half_wide [expr {[$layer_rule getWidth] / 2}]
    set half_taper [expr {[$layer getWidth] / 2}]
    set vertical [expr {$x1 == $x2}]
    foreach {near far} [list [list $x1 $y1] [list $x2 $y2] [list $x2 $y2] [list $x1 $y1]] {
      # the wide wire ends at far, a via encloses near
      set joined 0
      foreach segment $segments {
        lassign $segment other_layer other_wide ax ay bx by
        if {$other_wide && $other_layer eq $layer && ([list $ax $ay] eq $far || [list $bx $by] eq $far)} {
          set joined 1
        }
      }
      if {!$joined} {
        continue
      }
      foreach enclosure $enclosures {
        lassign $enclosure enclosure_layer ex ey half_x half_y
        if {$enclosure_layer ne $layer || [list $ex $ey] ne $near} {
          continue
        }
        lassign $near nx ny
        lassign $far fx fy
        if {$vertical} {
          set across $half_x
          set along $half_y
          set length [expr {abs($fy - $ny)}]
        } else {
          set across $half_y
          set along $half_x
          set length [expr {abs($fx - $nx)}]
        }
        set gap [expr {$length - $half_wide - $along}]
        if {$across <= $half_taper || $gap <= 0 || $gap >= [$layer getSpacing]} {
          continue
        }

        # PATCH
        if {$vertical} {
          set sign [expr {$fy > $ny ? 1 : -1}]
          set patch [list [expr {-$half_wide}] [expr {-$sign * $along}] $half_wide [expr {$sign * $length}]]
        } else {
          set sign [expr {$fx > $nx ? 1 : -1}]
          set patch [list [expr {-$sign * $along}] [expr {-$half_wide}] [expr {$sign * $length}] $half_wide]
        }
        lassign $patch left bottom right top
        set encoder [odb::new_dbWireEncoder]
        $encoder append $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint $nx $ny
        $encoder addRect [expr {min($left, $right)}] [expr {min($bottom, $top)}] \
          [expr {max($left, $right)}] [expr {max($bottom, $top)}]
        $encoder end
        odb::delete_dbWireEncoder $encoder
        incr patches
        utl::info FLW 981 [format "Trunk notch on %s, %s at (%.3f, %.3f): %.3f um from the enclosure to the wide wire, patched." \
          [$net getName] [$layer getName] [expr {double($nx) / [$block getDbUnitsPerMicron]}] \
          [expr {double($ny) / [$block getDbUnitsPerMicron]}] [expr {double($gap) / [$block getDbUnitsPerMicron]}]]
      }
    }
  }
}
utl::info FLW 982 "$patches trunk notches patched."
