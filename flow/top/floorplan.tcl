proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# DESIGN
read_db $::env(RESULTS_DIR)/1_synth.odb
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(PLANE_SLOW_LIB)] {
  read_liberty $lib
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# Synthesis buffers go before sizing the floorplan, as in the stock flow.
remove_buffers
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi]

# SCAN FLOPS
source $::env(SCAN_SWAP_TCL)

# PARTITIONS AND BUFFER MACROS
set planes {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TOP_PLANE_MASTER)} {
    lappend planes [list [$inst getName] $inst]
  } elseif {$master eq $::env(TOP_BUFFER_MASTER)} {
    lappend buffers [list [$inst getName] $inst]
  }
}
set planes [lmap item [lsort -dictionary -index 0 $planes] {lindex $item 1}]
set buffers [lmap item [lsort -dictionary -index 0 $buffers] {lindex $item 1}]
if {[llength $planes] != 4 || [llength $buffers] != 4} {
  utl::error FLW 920 "Expected four $::env(TOP_PLANE_MASTER) and four $::env(TOP_BUFFER_MASTER), found [llength $planes] and [llength $buffers]."
}

# GRID
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# SIZES
# The partition side comes from its abstract. The x margins equal the channel,
# so that the TopMetal1 legs of the grid repeat at the column pitch. The height
# is rounded up to whole rows, and the remainder goes to the north margin.
set plane_master [[lindex $planes 0] getMaster]
set plane_width [expr {double([$plane_master getWidth]) / $dbu}]
set plane_height [expr {double([$plane_master getHeight]) / $dbu}]
set channel [snap_down $::env(TOP_CHANNEL) $site_width]
set edge [snap $::env(TOP_EDGE) $row_height]
set spine [snap $::env(TOP_SPINE) $row_height]
set column_pitch [expr {$plane_width + $channel}]
set die_width [expr {3 * $plane_width + 4 * $channel}]
set die_height [expr {ceil((2 * $plane_height + 2 * $edge + $spine) / $row_height - 1e-6) * $row_height}]
set south_row $edge
set spine_bottom [expr {$edge + $plane_height}]
set north_row [expr {$spine_bottom + $spine}]

# NOTCH
# The notch ends at the first channel, a third of the width, and is 0.4 of the
# height, rounded to whole rows.
set notch_width [expr {$channel + $plane_width}]
set notch_height [snap [expr {0.4 * $die_height}] $row_height]

utl::info FLW 921 [format "Partition %.2f x %.2f um, channel %.2f um, spine %.2f um, edge %.2f um." \
  $plane_width $plane_height $channel $spine $edge]
utl::info FLW 922 [format "Die %.2f x %.2f um (%.3f to 1), notch %.2f x %.2f um." \
  $die_width $die_height [expr {$die_width / $die_height}] $notch_width $notch_height]

# FLOORPLAN
# The core is the same L, a few sites and a row inside the die, so that rails
# and their via stacks stay inside the outline.
set outline [list 0 $notch_height $notch_width $notch_height $notch_width 0 \
  $die_width 0 $die_width $die_height 0 $die_height]
set margin_x [snap $::env(TOP_CORE_MARGIN) $site_width]
set margin_y [snap $::env(TOP_CORE_MARGIN) $row_height]
set core [list $margin_x [expr {$notch_height + $margin_y}] \
  [expr {$notch_width + $margin_x}] [expr {$notch_height + $margin_y}] \
  [expr {$notch_width + $margin_x}] $margin_y \
  [expr {$die_width - $margin_x}] $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}] \
  $margin_x [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area $outline -core_area $core -site $::env(PLACE_SITE)

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITION PLACEMENT
# Planes 0 to 2 fill the north row in R0 with their pin corridor facing south.
# Plane 3 takes the southeast slot in MX, so its corridor faces north.
set slots [list \
  [list [expr {$channel}] $north_row R0] \
  [list [expr {$channel + $column_pitch}] $north_row R0] \
  [list [expr {$channel + 2 * $column_pitch}] $north_row R0] \
  [list [expr {$channel + 2 * $column_pitch}] $south_row MX]]
foreach inst $planes slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# OUTPUT BUFFER
# A 2 x 2 block on the south edge of the middle column. Every signal pin of
# the macro is on its y = 0 edge, so the outer pair is MX (pins up) and the
# inner pair R0 (pins down), both facing the shared channel.
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set merge_left [expr {$channel + $column_pitch}]
set block_width [expr {2 * $buffer_width + $::env(TOP_OBUF_GAP)}]
set left_x [snap [expr {$merge_left + ($plane_width - $block_width) / 2}] $site_width]
set right_x [snap [expr {$left_x + $buffer_width + $::env(TOP_OBUF_GAP)}] $site_width]
set inner_y [snap [expr {$margin_y + $buffer_height + $::env(TOP_OBUF_CHANNEL)}] $row_height]
set buffer_slots [list \
  [list $left_x $margin_y MX] \
  [list $right_x $margin_y MX] \
  [list $left_x $inner_y R0] \
  [list $right_x $inner_y R0]]
foreach inst $buffers slot $buffer_slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# PLACEMENT KEEP-OUTS
# Channels and margins beside the partitions are plain, so the keep-out of a
# partition reaches across them. Only the corridor side, which faces the top
# logic, keeps a short halo for the port registers.
set halo $::env(TOP_MACRO_HALO)
foreach inst $planes {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu - $channel}]
  set x2 [expr {double([$box xMax]) / $dbu + $channel}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {$y1 - $halo}]
    set y2 $die_height
  } else {
    set y1 0
    set y2 [expr {$y2 + $halo}]
  }
  set x1 [expr {max($x1, 0)}]
  set x2 [expr {min($x2, $die_width)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}
foreach inst $buffers {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max(double([$box xMin]) / $dbu - $halo, 0)}] \
    [expr {max(double([$box yMin]) / $dbu - $halo, 0)}] \
    [expr {double([$box xMax]) / $dbu + $halo}] \
    [expr {double([$box yMax]) / $dbu + $halo}]]
}

# ROUTING KEEP-OUTS
# pdngen cuts the top's TopMetal1 straps at a partition's pins but not at its
# obstructions, so each partition also gets a TopMetal1 blockage of its own
# outline at the top.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst $planes {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# PINS
# Pins are placed by port name on their edges: the pixel bus on both inner
# edges of the notch, close to its corner, the output stream on the east edge
# within the spine, and clocks, resets and test ports on the west edge of the
# input region.
set vertical_layer $::env(TOP_PIN_LAYER_VERTICAL)
set horizontal_layer $::env(TOP_PIN_LAYER_HORIZONTAL)
set pin_depth 1.0
set pin_width 0.2
set north_pitch 2.88      ;# six vertical tracks
set east_pitch 2.94       ;# seven horizontal tracks
set stream_pitch 1.68     ;# four horizontal tracks

set pixel_ports {}
foreach port [get_ports {pix_data[*] pix_valid pix_type pix_sof pix_sol}] {
  lappend pixel_ports [get_name $port]
}
set pixel_ports [lsort -dictionary $pixel_ports]
set north_count [expr {[llength $pixel_ports] / 2}]
set corner_clearance 20.0

set index 0
foreach name [lrange $pixel_ports 0 [expr {$north_count - 1}]] {
  set x [snap [expr {$notch_width - $corner_clearance - $north_pitch * $index}] 0.48]
  place_pin -pin_name $name -layer $vertical_layer \
    -location [list $x [expr {$notch_height + $pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
  incr index
}
set index 0
foreach name [lrange $pixel_ports $north_count end] {
  set y [snap [expr {$notch_height - $corner_clearance - $east_pitch * $index}] 0.42]
  place_pin -pin_name $name -layer $horizontal_layer \
    -location [list [expr {$notch_width + $pin_depth / 2}] $y] -pin_size [list $pin_depth $pin_width]
  incr index
}

set stream_ports {}
foreach port [get_ports {out_data[*] out_valid out_last out_ready}] {
  lappend stream_ports [get_name $port]
}
set stream_ports [lsort -dictionary $stream_ports]
set stream_start [snap [expr {$spine_bottom + ($spine - $stream_pitch * ([llength $stream_ports] - 1)) / 2}] 0.42]
set index 0
foreach name $stream_ports {
  set y [expr {$stream_start + $stream_pitch * $index}]
  place_pin -pin_name $name -layer $horizontal_layer \
    -location [list [expr {$die_width - $pin_depth / 2}] $y] -pin_size [list $pin_depth $pin_width]
  incr index
}

set west_ports {}
foreach port [lsort -dictionary [lmap port [get_ports {scan_in[*]}] {get_name $port}]] {
  lappend west_ports $port
}
lappend west_ports scan_en test_mode core_rst_n core_clk link_clk link_rst_n
foreach port [lsort -dictionary [lmap port [get_ports {scan_out[*]}] {get_name $port}]] {
  lappend west_ports $port
}
set west_bottom [expr {$notch_height + $corner_clearance}]
set west_top [expr {$north_row - $corner_clearance}]
set west_pitch [snap_down [expr {($west_top - $west_bottom) / ([llength $west_ports] - 1)}] 0.42]
set index 0
foreach name $west_ports {
  set y [snap [expr {$west_bottom + $west_pitch * $index}] 0.42]
  set size [list $pin_depth $pin_width]
  if {$name eq "core_clk"} {
    # The clock trunk leaves this pin at twice the minimum width along the
    # middle of a row, clear of the supply vias on the rails.
    set y [snap [expr {(floor($y / $row_height) + 0.5) * $row_height}] 0.42]
    set size [list $pin_depth [expr {2 * $pin_width}]]
  }
  place_pin -pin_name $name -layer $horizontal_layer \
    -location [list [expr {$pin_depth / 2}] $y] -pin_size $size
  incr index
}

# CHECK
# Every port must have been placed by the lists above.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 923 "Ports without a pin: $unplaced"
}

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
