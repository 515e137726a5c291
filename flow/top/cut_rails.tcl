# RAILS OVER THE MACROS
# The Metal1 followpins of the top's grid run across the whole core, and the
# abstracts of the partitions and SRAMs block only part of their Metal1, so
# the rails would lie on the macros' own Metal1 in the GDS. Every rail is
# cut back to TOP_RAIL_CUT_MARGIN outside each macro's outline. On a grid
# that has the cuts already this does nothing.
set top_block [ord::get_db_block]
set top_margin [expr {round($::env(TOP_RAIL_CUT_MARGIN) * [$top_block getDbUnitsPerMicron])}]
set top_planes {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend top_planes [list [expr {[$box xMin] - $top_margin}] [expr {[$box yMin] - $top_margin}] \
      [expr {[$box xMax] + $top_margin}] [expr {[$box yMax] + $top_margin}]]
  }
}
set top_cut_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$top_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set pieces [list [list [$box xMin] [$box xMax]]]
      foreach plane $top_planes {
        lassign $plane plane_x1 plane_y1 plane_x2 plane_y2
        if {[$box yMax] <= $plane_y1 || [$box yMin] >= $plane_y2} {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece x1 x2
          if {$x2 <= $plane_x1 || $x1 >= $plane_x2} {
            lappend kept $piece
            continue
          }
          if {$x1 < $plane_x1} {
            lappend kept [list $x1 $plane_x1]
          }
          if {$x2 > $plane_x2} {
            lappend kept [list $plane_x2 $x2]
          }
        }
        set pieces $kept
      }
      if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set y1 [$box yMin]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece x1 x2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
      }
      incr top_cut_count
    }
  }
}
utl::info FLW 935 "$top_cut_count Metal1 rails cut back to the macro outlines."
