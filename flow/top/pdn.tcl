read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# FLOORPLAN BY QUERY
# The legs of the grid follow the partition columns: the first partition's
# left edge is the margin, and the next one's gives the column pitch.
set planes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PLANE_MASTER)} {
    lappend planes [list [$inst getName] $inst]
  }
}
set planes [lmap item [lsort -dictionary -index 0 $planes] {lindex $item 1}]
set first_x [expr {double([[[lindex $planes 0] getBBox] xMin]) / $dbu}]
set second_x [expr {double([[[lindex $planes 1] getBBox] xMin]) / $dbu}]
set column_pitch [expr {$second_x - $first_x}]
set gap $first_x

# The notch is the lowest corner of the outline on its west edge.
set points [[$block getDieAreaPolygon] getPoints]
set notch_height $die_height
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] == 0 && [$point getY] > 0} {
    set notch_height [expr {min($notch_height, double([$point getY]) / $dbu)}]
  }
}

# Strap offsets count from the lower left corner of the core.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS
# The output buffer's array and periphery supplies are both VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# An offset of add_pdn_stripe places the centre of the first strap.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 legs, one VDD and VSS pair in the west margin, in each channel
# and in the east margin. They carry the north-south current past the
# partitions and form the vertical sides of the ring.
set leg_width $::env(TOP_RING_WIDTH)
set leg_spacing $::env(TOP_RING_SPACING)
set leg_pair [expr {2 * $leg_width + $leg_spacing}]
set leg_offset [expr {($gap - $leg_pair) / 2}]
add_pdn_stripe -grid top -layer TopMetal1 -width $leg_width -spacing $leg_spacing \
  -pitch $column_pitch -offset [expr {$leg_offset + $leg_width / 2.0 - $core_x}] -starts_with POWER

# TopMetal1 straps over the spine, the input region and the merge region. A
# whole number of them fits each column, so that they never meet a leg.
set strap_width $::env(TOP_TM1_WIDTH)
set strap_pair [expr {3 * $strap_width}]
set strap_count [expr {round($column_pitch / $::env(TOP_TM1_PITCH))}]
set grid_dbu [[ord::get_db_tech] getManufacturingGrid]
set strap_pitch [expr {round($column_pitch / $strap_count * $dbu / $grid_dbu) * $grid_dbu / double($dbu)}]
set strap_offset [expr {round(($gap + $strap_pitch - $strap_pair) / 2 * 100) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_width \
  -pitch $strap_pitch -offset [expr {$strap_offset + $strap_width / 2.0 - $core_x}] -starts_with POWER

# TopMetal2 ring sides on the south and north edges. pdngen counts a whole
# pair from the centre of its first strap and wants that inside the core, so
# the north pair sits a little further in than the south one.
set ring_width $::env(TOP_RING_WIDTH)
set ring_spacing $::env(TOP_RING_SPACING)
set ring_pair [expr {2 * $ring_width + $ring_spacing}]
set ring_offset $leg_offset
set north_bottom [expr {$die_height - $core_y - $ring_pair - $ring_width / 2.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $ring_width -spacing $ring_spacing \
  -pitch [expr {2 * $ring_pair}] -offset [expr {$ring_offset + $ring_width / 2.0 - $core_y}] -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $ring_width -spacing $ring_spacing \
  -pitch [expr {2 * $ring_pair}] -offset [expr {$north_bottom + $ring_width / 2.0 - $core_y}] -number_of_straps 1 -starts_with POWER

# TopMetal2 straps over the whole die. One pair lies on the notch's north
# edge, where it is the ring's side, and the pattern stops short of both ring
# sides.
set mesh_width $::env(TOP_TM2_WIDTH)
set mesh_pair [expr {2 * $mesh_width + $ring_spacing}]
set mesh_pitch $::env(TOP_TM2_PITCH)
set clear [expr {$ring_offset + $ring_pair + $ring_spacing}]
set mesh_bottom [expr {$notch_height + $ring_offset - floor(($notch_height + $ring_offset - $clear) / $mesh_pitch) * $mesh_pitch}]
set mesh_count [expr {int(floor(($north_bottom - $ring_spacing - $mesh_pair - $mesh_bottom) / $mesh_pitch)) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $mesh_width -spacing $ring_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_bottom + $mesh_width / 2.0 - $core_y}] -number_of_straps $mesh_count -starts_with POWER

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# OUTPUT BUFFER GRID
# The macro's supply pins run upright on Metal4. Metal5 straps cross them and
# reach the TopMetal1 straps of the merge region.
define_pdn_grid -name buffer -macro -cells $::env(TOP_BUFFER_MASTER) -grid_over_boundary
add_pdn_stripe -grid buffer -layer Metal5 -width $::env(TOP_M5_WIDTH) -pitch $::env(TOP_M5_PITCH) \
  -offset [expr {$::env(TOP_M5_PITCH) / 4.0}] -starts_with POWER
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

# PARTITION GRID
# A partition's supply pins are its TopMetal1 straps. The top mesh joins them
# wherever it crosses, and adds nothing else.
define_pdn_grid -name plane -macro -cells $::env(TOP_PLANE_MASTER) -grid_over_boundary
add_pdn_connect -grid plane -layers {TopMetal1 TopMetal2}

pdngen
source $::env(TOP_DIR)/cut_rails.tcl

# SUPPLY TAPS
# The chip rings cross our TopMetal2 three times on the north side, over the
# middle of each north partition, and twice on the east side, a quarter and
# three quarters up. Each tap lies on the net's own TopMetal2 wire, above its
# TopMetal1 leg on the east side.
proc wires_on {net_name layer_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set tap_file [open $::env(RESULTS_DIR)/power_taps.toml w]
foreach net {VDD VSS} {
  set taps {}
  set top2 [wires_on $net TopMetal2]
  set top1 [wires_on $net TopMetal1]

  set north_wire ""
  foreach box $top2 {
    if {$north_wire eq "" || [$box yMax] > [$north_wire yMax]} {
      set north_wire $box
    }
  }
  set y [expr {([$north_wire yMin] + [$north_wire yMax]) / 2.0 / $dbu}]
  foreach inst [lrange $planes 0 2] {
    set box [$inst getBBox]
    lappend taps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $y]
  }

  set east_leg ""
  foreach box $top1 {
    if {$east_leg eq "" || [$box xMax] > [$east_leg xMax]} {
      set east_leg $box
    }
  }
  set x [expr {([$east_leg xMin] + [$east_leg xMax]) / 2.0 / $dbu}]
  foreach fraction {0.25 0.75} {
    set target [expr {$fraction * $die_height * $dbu}]
    set nearest ""
    foreach box $top2 {
      if {[$box xMax] < [$east_leg xMax]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $target)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $box
        set best $distance
      }
    }
    lappend taps [list $x [expr {([$nearest yMin] + [$nearest yMax]) / 2.0 / $dbu}]]
  }

  set entries [lmap tap $taps {format {["TopMetal2", %.2f, %.2f]} {*}$tap}]
  puts $tap_file "sources.$net = \[[join $entries {, }]\]"
  utl::info FLW 930 "Supply taps of $net on TopMetal2: [join [lmap tap $taps {format {(%.2f, %.2f)} {*}$tap}] {, }]"
}
close $tap_file

write_db $::env(RESULTS_DIR)/2_pdn.odb
