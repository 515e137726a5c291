# RAILS OVER THE PARTITIONS
# The Metal1 followpins of the top's grid run across the whole core, and the
# partition's abstract blocks only part of its Metal1, so the rails would
# lie on the partitions' own cells in the GDS. Every rail is cut back to the
# partition outlines. On a grid that has the cuts already this does nothing.
set top_block [ord::get_db_block]
set top_planes {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PLANE_MASTER)} {
    lappend top_planes [$inst getBBox]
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
        if {[$box yMax] <= [$plane yMin] || [$box yMin] >= [$plane yMax]} {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece x1 x2
          if {$x2 <= [$plane xMin] || $x1 >= [$plane xMax]} {
            lappend kept $piece
            continue
          }
          if {$x1 < [$plane xMin]} {
            lappend kept [list $x1 [$plane xMin]]
          }
          if {$x2 > [$plane xMax]} {
            lappend kept [list [$plane xMax] $x2]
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
utl::info FLW 935 "$top_cut_count Metal1 rails cut back to the partition outlines."
