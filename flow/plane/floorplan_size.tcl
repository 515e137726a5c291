# SYNTHESIS BUFFERS
# The flow strips them right after the floorplan is made, so they are removed
# here first and do not count towards the size.
remove_buffers

# AREAS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Flops are counted at the size of their scan twins, which replace them at
  # the end of this stage.
  if {[regsub {^sg13g2_df} [$master getName] {sg13g2_sdf} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

# SIDE
# The core is square, and its side is a whole number of sites and of rows.
set utilization $::env(PLANE_UTILIZATION)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set divisor [$site getWidth]
set remainder [$site getHeight]
while {$remainder != 0} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set grid_dbu [expr {[$site getWidth] * [$site getHeight] / $divisor}]
set grid [expr {double($grid_dbu) / $dbu}]

set total_area [expr {$macro_area + $cell_area + $scan_growth}]
set exact_side [expr {sqrt($total_area / $utilization)}]
set side_dbu [expr {int(ceil($exact_side / $grid)) * $grid_dbu}]
set side [expr {double($side_dbu) / $dbu}]

# The margin is whole rows below the core and whole sites beside it. The die
# is square, so the top margin takes the small difference.
set margin_y [expr {$::env(PLANE_CORE_MARGIN_ROWS) * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
set die_side [expr {$side + 2 * $margin_x}]

utl::info FLW 910 [format "Macro area %.0f um2, cell area %.0f um2, scan growth %.0f um2, total %.0f um2." \
  $macro_area $cell_area $scan_growth $total_area]
utl::info FLW 911 [format "Core side sqrt(%.0f / %.2f) = %.2f um, rounded up to %.2f um (grid %.2f um, site %.2f um, row %.2f um)." \
  $total_area $utilization $exact_side $side $grid $site_width $row_height]
utl::info FLW 912 [format "Die side %.2f um with core margins of %.2f um (x) and %.2f um (y), utilization at the floorplan %.1f%%." \
  $die_side $margin_x $margin_y [expr {100.0 * $total_area / $side / $side}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $side}] [expr {$margin_y + $side}]]
