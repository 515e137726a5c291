set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($::env(PLANE_MACRO_HALO) * $dbu)}]

# MACROS BY QUERY
# Every SRAM signal pin lies on the macro's y = 0 edge, so R0 faces the pins
# south and MX faces them north, towards the logic band in both cases.
# instance, master, orientation, corner
set plan {
  {*u_l1_rowbuf0/* RM_IHPSG13_2P_1024x32_* R0 north_west}
  {*u_l1_rowbuf1/* RM_IHPSG13_2P_1024x32_* R0 north_east}
  {*u_l2_rowbuf/*  RM_IHPSG13_2P_1024x32_* MX south_west}
  {*u_l3_rowbuf/*  RM_IHPSG13_2P_512x32_*  MX south_east}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set placed {}
foreach entry $plan {
  lassign $entry inst_pattern master_pattern orient corner
  set found {}
  foreach inst $macros {
    if {[string match $inst_pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "Expected one macro matching $inst_pattern ($master_pattern), found [llength $found]."
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # Coordinates from the core, snapped inwards to the site and row grid.
  switch -glob $corner {
    *_west { set x [$core xMin] }
    *_east { set x [expr {[$core xMin] + ([$core xMax] - $width - [$core xMin]) / $site_width * $site_width}] }
  }
  switch -glob $corner {
    south_* { set y [$core yMin] }
    north_* { set y [expr {[$core yMin] + ([$core yMax] - $height - [$core yMin]) / $row_height * $row_height}] }
  }

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  dict set placed $corner $inst
  set box [$inst getBBox]
  utl::info FLW 921 [format "%s %s %s at (%.2f, %.2f) to (%.2f, %.2f) um." [$inst getName] $orient $corner \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

if {[llength $macros] != [dict size $placed]} {
  utl::error FLW 922 "The design has [llength $macros] macros, the plan places [dict size $placed]."
}

# PIN CORRIDOR
# Between the halos of the level 2 and level 3 buffers on the south edge.
set corridor_low [expr {[[[dict get $placed south_west] getBBox] xMax] + $halo}]
set corridor_high [expr {[[[dict get $placed south_east] getBBox] xMin] - $halo}]
set ::plane_corridor [list $corridor_low $corridor_high]
utl::info FLW 923 [format "Pin corridor from %.2f to %.2f um, %.2f um clear." \
  [expr {double($corridor_low) / $dbu}] [expr {double($corridor_high) / $dbu}] \
  [expr {double($corridor_high - $corridor_low) / $dbu}]]

source $::env(PLANE_DIR)/pin_place.tcl
