# RAIL VIAS
# For each Metal1 rail of VDD and VSS, the longest stretch of rail from any
# point to its nearest via stack, so that a rail fed from far away stands out.
# Run as: ODB=path openroad -no_init -exit runs/16_rail_vias.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "16_rail_vias.tcl: no net $net_name"
  }

  # RAILS AND THEIR VIAS
  set vias {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getDY] < $dbu} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  if {[llength $rails] == 0} {
    error "16_rail_vias.tcl: $net_name has no Metal1 rail"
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
    if {[llength $xs] == 0} {
      set distance [expr {$x_high - $x_low}]
    } else {
      set distance [expr {max([lindex $xs 0] - $x_low, $x_high - [lindex $xs end])}]
      for {set i 1} {$i < [llength $xs]} {incr i} {
        set distance [expr {max($distance, ([lindex $xs $i] - [lindex $xs $i-1]) / 2)}]
      }
    }
    lappend results [list [expr {$distance / double($dbu)}] [expr {$y / double($dbu)}] [llength $xs]]
  }
  puts "$net_name: [llength $rails] rails, the farthest points from a via (distance um, rail y um, vias):"
  foreach result [lrange [lsort -real -decreasing -index 0 $results] 0 3] {
    puts [format "  %8.2f %9.2f %3d" {*}$result]
  }
}
