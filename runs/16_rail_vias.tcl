# RAIL VIAS
# For each Metal1 rail of VDD and VSS, the longest stretch of rail from any
# point to its nearest via stack, so that a rail fed from far away stands out.
# The measurement is now flow/scripts/rail_vias.tcl, which the floorplan
# checks of both levels use.
# Run as: ODB=path openroad -no_init -exit runs/16_rail_vias.tcl
source flow/scripts/rail_vias.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach net_name {VDD VSS} {
  set results [rail_via_distances $block $net_name]
  puts "$net_name: [llength $results] rails, the farthest points from a via (distance um, rail y um, vias):"
  foreach result [lrange $results 0 3] {
    lassign $result distance y x_low x_high vias
    puts [format "  %8.2f %9.2f %3d" [expr {$distance / double($dbu)}] [expr {$y / double($dbu)}] $vias]
  }
}
