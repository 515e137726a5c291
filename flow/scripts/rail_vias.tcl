# For each Metal1 rail of a supply net, the longest stretch of rail from any
# point to its nearest via stack. Each result is {distance y x_low x_high
# vias} in database units, farthest first.
proc rail_via_distances {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set dbu [$block getDbUnitsPerMicron]

  # RAILS AND THEIR VIAS
  set vias {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getDY] < $dbu} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  if {![llength $rails]} {
    error "$net_name has no Metal1 rail"
  }

  # LONGEST DISTANCE TO A VIA
  set results {}
  foreach rail $rails {
    lassign $rail y x_low x_high
    set xs {}
    if {[dict exists $vias $y]} {
      foreach x [dict get $vias $y] {
        if {$x >= $x_low && $x <= $x_high} {
          lappend xs $x
        }
      }
    }
    set xs [lsort -integer $xs]
    if {![llength $xs]} {
      set distance [expr {$x_high - $x_low}]
    } else {
      set distance [expr {max([lindex $xs 0] - $x_low, $x_high - [lindex $xs end])}]
      for {set index 1} {$index < [llength $xs]} {incr index} {
        set distance [expr {max($distance, ([lindex $xs $index] - [lindex $xs $index-1]) / 2)}]
      }
    }
    lappend results [list $distance $y $x_low $x_high [llength $xs]]
  }
  return [lsort -integer -decreasing -index 0 $results]
}

# For VDD and VSS: {net worst_um rail_y_um rails_over_limit rails}.
proc rail_via_summary {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set summary {}
  foreach net_name {VDD VSS} {
    set results [rail_via_distances $block $net_name]
    set over 0
    foreach result $results {
      if {[lindex $result 0] > $limit_um * $dbu} {
        incr over
      }
    }
    lassign [lindex $results 0] distance y
    lappend summary [list $net_name [expr {double($distance) / $dbu}] [expr {double($y) / $dbu}] $over [llength $results]]
  }
  return $summary
}
