read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set level [$block getName]
set text_size 12
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# COLOURS
# The grid layers are drawn part transparent, so that cells and clock nets
# under them stay visible. Cell outlines keep the GUI's own grey.
set grid_colors {Metal5 "#e04080" TopMetal1 "#00c0ff" TopMetal2 "#e04070"}
set cell_color "#a0a0a4"
set clock_color yellow

# COMMON VIEW
# Fill and tap cells are hidden, so that the outlines left are the logic.
# Without the detailed view the GUI drops every cell under a pixel high.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set legend {}

# PARTITION
if {$level eq "rawenc_plane"} {
  foreach layer {Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "[dict get $grid_colors $layer]a0"
  }

  foreach inst $macros {
    regexp {_(\d+x\d+)_} [[$inst getMaster] getName] -> size
    lassign [centre [$inst getBBox]] x y
    gui::add_label $x $y "[lindex [split [$inst getName] /] 0] $size" center white $text_size
  }

  # Pin corridor between the two macros on the south edge.
  set lowest_first [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lrange $lowest_first 0 1]]
  set corridor_low [[[lindex $south 0] getBBox] xMax]
  set corridor_high [[[lindex $south 1] getBBox] xMin]
  set corridor_y [expr {min([[[lindex $south 0] getBBox] yMax], [[[lindex $south 1] getBBox] yMax]) * 3 / 4}]
  gui::add_ruler [microns $corridor_low] [microns $corridor_y] [microns $corridor_high] [microns $corridor_y] "pin corridor"

  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }

  # Clock entry
  set clock_pin [$block findBTerm core_clk]
  gui::highlight_net [[$clock_pin getNet] getName] 1
  lassign [centre [$clock_pin getBBox]] x y
  gui::add_label $x [expr {$y - 10}] "core_clk entry" "top center" $clock_color $text_size

  lappend legend [list [dict get $grid_colors TopMetal1] "TopMetal1 straps (supply pins)"]
  lappend legend [list [dict get $grid_colors Metal5] "Metal5 straps over the SRAMs"]
  lappend legend [list $cell_color "standard cells"]
  lappend legend {white "SRAM outlines"}
  lappend legend [list $clock_color "core_clk from its pin"]
  lappend legend [list white "pin corridor, $pins signal pins"]
  set margin 40
  set area [list [expr {[microns [$die xMin]] - $margin}] [expr {[microns [$die yMin]] - 2 * $margin}] \
    [expr {[microns [$die xMax]] + 700}] [expr {[microns [$die yMax]] + $margin}]]
  set legend_x [expr {[microns [$die xMax]] + 60}]
  set legend_y [microns [$die yMin]]
  set scale 200
}

# TOP
if {$level eq "rawenc_top"} {
  foreach layer {TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "[dict get $grid_colors $layer]70"
  }

  foreach inst $macros {
    lassign [centre [$inst getBBox]] x y
    if {[string match RM_* [[$inst getMaster] getName]]} {
      gui::add_label $x $y [lindex [split [$inst getName] /] 1] center white $text_size
    } else {
      gui::add_label $x $y "[$inst getName] [$inst getOrient]" center white [expr {2 * $text_size}]
    }
  }

  # Supply taps from the sign-off configuration, VDD and VSS of a pair in
  # the same position of their lists.
  set config [open $::env(IMAGE_TAPS)]
  set taps {}
  foreach line [split [read $config] \n] {
    if {[regexp {^sources\.(\w+)\s*=\s*(.*)$} $line -> net list]} {
      set index 0
      foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list] {
        lappend taps [list $net [incr index] $x $y]
      }
    }
  }
  close $config
  if {[llength $taps] == 0} {
    utl::error FLW 938 "No supply taps in $::env(IMAGE_TAPS)."
  }
  set tap_colors {VDD "#ff3030" VSS "#40a0ff"}
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
  foreach tap $taps {
    lassign $tap net index x y
    gui::add_label $x $y "\u25cf" center [dict get $tap_colors $net] [expr {$text_size * 2 / 3}]
    # Pairs near the north edge are named above the die, the others east of it.
    if {$net eq "VDD"} {
      if {$y > $die_height - 100} {
        gui::add_label $x [expr {$die_height + 40}] "T$index" "bottom center" white $text_size
      } else {
        gui::add_label [expr {$die_width + 40}] $y "T$index" "left center" white $text_size
      }
    }
  }

  # Clock trunks
  set trunks 0
  foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
      gui::highlight_net [$net getName] 1
      incr trunks
    }
  }
  if {$trunks == 0} {
    utl::error FLW 939 "No clock_trunk_* nets in $::env(IMAGE_ODB)."
  }

  lappend legend {white "partitions and SRAMs, outlined"}
  lappend legend [list $cell_color "standard cells of the top"]
  lappend legend [list [dict get $grid_colors TopMetal2] "TopMetal2 rings and straps"]
  lappend legend [list [dict get $grid_colors TopMetal1] "TopMetal1 straps"]
  lappend legend [list [dict get $tap_colors VDD] "\u25cf VDD tap"]
  lappend legend [list [dict get $tap_colors VSS] "\u25cf VSS tap"]
  lappend legend [list $clock_color "clock trunks, $trunks nets"]
  set margin 160
  set area [list [expr {[microns [$die xMin]] - $margin}] [expr {[microns [$die yMin]] - $margin}] \
    [expr {[microns [$die xMax]] + $margin}] [expr {[microns [$die yMax]] + $margin}]]
  set legend_x [expr {[microns [$die xMin]] + 80}]
  set legend_y [microns [$die yMin]]
  set scale 500
}

# LEGEND
# Lines stack upwards from a scale bar at the foot.
set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
set line_pitch [expr {2.0 * $text_size * $microns_per_pixel}]
gui::add_ruler $legend_x [expr {$legend_y + $line_pitch / 2}] [expr {$legend_x + $scale}] [expr {$legend_y + $line_pitch / 2}] ""
gui::add_label [expr {$legend_x + $scale + 10 * $microns_per_pixel}] [expr {$legend_y + $line_pitch / 2}] "um" "left center" white $text_size
set legend_y [expr {$legend_y + 2 * $line_pitch}]
foreach entry [lreverse $legend] {
  lassign $entry color text
  gui::add_label $legend_x $legend_y $text "bottom left" $color $text_size
  set legend_y [expr {$legend_y + $line_pitch}]
}
set legend_y [expr {$legend_y + $line_pitch / 2}]
gui::add_label $legend_x $legend_y [file join {*}[lrange [file split $::env(IMAGE_ODB)] end-2 end]] "bottom left" white $text_size
gui::add_label $legend_x [expr {$legend_y + $line_pitch}] "$level after routing" "bottom left" white $text_size

# IMAGE
gui::fit
save_image -area $area -width $width $::env(IMAGE_PNG)
