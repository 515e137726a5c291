set halo_um $::env(UTILIZATION_HALO)
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set failures 0

proc fail {message} {
  global failures
  puts "miss: $message"
  incr failures
}

proc open_block {file} {
  if {![file readable $file]} {
    error "$file not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  return [list $db [$chip getBlock]]
}

proc um2 {block area} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc clip {box region} {
  lassign $box x1 y1 x2 y2
  lassign $region r1 s1 r2 s2
  set x1 [expr {max($x1, $r1)}]
  set y1 [expr {max($y1, $s1)}]
  set x2 [expr {min($x2, $r2)}]
  set y2 [expr {min($y2, $s2)}]
  if {$x1 >= $x2 || $y1 >= $y2} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

proc covered {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Area of the base boxes inside the region that no blocked box covers, by
# coordinate compression over every box edge.
proc free_area {base blocked region} {
  set base [lmap box $base {clip $box $region}]
  set base [lsearch -all -inline -not -exact $base {}]
  set blocked [lmap box $blocked {clip $box $region}]
  set blocked [lsearch -all -inline -not -exact $blocked {}]
  set xs {}
  set ys {}
  foreach box [concat $base $blocked] {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y1 [lindex $ys $j]
    set y2 [lindex $ys $j+1]
    set band_base {}
    foreach box $base {
      if {[lindex $box 1] <= $y1 && [lindex $box 3] >= $y2} {
        lappend band_base $box
      }
    }
    if {![llength $band_base]} {
      continue
    }
    set band_blocked {}
    foreach box $blocked {
      if {[lindex $box 1] <= $y1 && [lindex $box 3] >= $y2} {
        lappend band_blocked $box
      }
    }
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x1 [lindex $xs $i]
      set x2 [lindex $xs $i+1]
      if {[covered $band_base $x1 $y1] && ![covered $band_blocked $x1 $y1]} {
        incr area [expr {($x2 - $x1) * ($y2 - $y1)}]
      }
    }
  }
  return $area
}

# Instances by kind: logic (every standard cell but fill and taps), fill,
# tap and macro. Returns {kind {area count}} and the logic cells' boxes.
proc census {block} {
  set totals [dict create logic {0 0} fill {0 0} tap {0 0} macro {0 0}]
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$type eq "CORE_SPACER" || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
      set kind fill
    } elseif {$type eq "CORE_WELLTAP"} {
      set kind tap
    } else {
      set kind logic
      lappend logic [box_of [$inst getBBox]]
    }
    lassign [dict get $totals $kind] sum count
    dict set totals $kind [list [expr {$sum + $area}] [expr {$count + 1}]]
  }
  return [list $totals $logic]
}

proc row_boxes {block} {
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [box_of [$row getBBox]]
  }
  return $boxes
}

# PARTITION AT THE FLOORPLAN
# The starting figure counts cells and macros over the core, as the flow
# sized it.
lassign [open_block $::env(UTILIZATION_FLOORPLAN)] db block
set core [box_of [$block getCoreArea]]
lassign $core x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
lassign [census $block] totals logic
set used [expr {[lindex [dict get $totals logic] 0] + [lindex [dict get $totals tap] 0] + [lindex [dict get $totals macro] 0]}]
set starting [expr {100.0 * $used / $core_area}]
puts "PARTITION AT THE FLOORPLAN ($::env(UTILIZATION_FLOORPLAN))"
puts [format "%-34s %12.0f um2" "core" [um2 $block $core_area]]
puts [format "%-34s %12.0f um2" "cells, taps and macros" [um2 $block $used]]
puts [format "%-34s %11.2f %%   target %.0f %%, within %.0f point" "utilization" $starting [expr {100 * $target}] $tolerance]
if {abs($starting - 100 * $target) > $tolerance} {
  fail [format "starting utilization %.2f %% is off %.0f %% by more than %.0f point" $starting [expr {100 * $target}] $tolerance]
}
odb::dbDatabase_destroy $db
puts ""

# PARTITION, FINAL
lassign [open_block $::env(UTILIZATION_PLANE)] db block
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($halo_um * $dbu)}]
set core [box_of [$block getCoreArea]]
lassign $core x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
lassign [census $block] totals logic
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of [$inst getBBox]] m1 n1 m2 n2
    lappend kept [list [expr {$m1 - $halo}] [expr {$n1 - $halo}] [expr {$m2 + $halo}] [expr {$n2 + $halo}]]
  }
}
set free [free_area [list $core] $kept $core]
lassign [dict get $totals logic] logic_area logic_count
lassign [dict get $totals fill] fill_area fill_count
lassign [dict get $totals tap] tap_area tap_count
lassign [dict get $totals macro] macro_area macro_count
set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
set density [expr {100.0 * $logic_area / $free}]
puts "PARTITION, FINAL ($::env(UTILIZATION_PLANE))"
puts [format "%-34s %12s %8s" "" "um2" "count"]
puts [format "%-34s %12.0f" "core" [um2 $block $core_area]]
puts [format "%-34s %12.0f %8d" "standard cells (no fill, no taps)" [um2 $block $logic_area] $logic_count]
puts [format "%-34s %12.0f %8d" "taps" [um2 $block $tap_area] $tap_count]
puts [format "%-34s %12.0f %8d" "fill and decap" [um2 $block $fill_area] $fill_count]
puts [format "%-34s %12.0f %8d" "macros" [um2 $block $macro_area] $macro_count]
puts [format "%-34s %12.0f" "free of macros and $halo_um um halos" [um2 $block $free]]
puts [format "%-34s %11.2f %%" "utilization (cells, taps, macros)" $utilization]
puts [format "%-34s %11.2f %%" "cell density in the free area" $density]
odb::dbDatabase_destroy $db
puts ""

# TOP REGIONS
# Regions follow the partitions and the output buffer: the input region is
# the west column below the north row, the merge region the middle column
# below the spine, and the spine the band between the rows east of the input
# region. The rest are the channels beside the partitions. The free area is
# what the rows offer outside the placement blockages and the macros.
if {$::env(UTILIZATION_TOP) eq ""} {
  puts "TOP: not given"
} else {
  lassign [open_block $::env(UTILIZATION_TOP)] db block
  set planes {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "rawenc_plane"} {
      dict set planes [$inst getName] [box_of [$inst getBBox]]
    } else {
      lappend buffers [box_of [$inst getBBox]]
    }
  }
  foreach name {u_plane0 u_plane1 u_plane3} {
    if {![dict exists $planes $name]} {
      error "the top has no partition $name"
    }
  }
  set die [box_of [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set middle_x [lindex [dict get $planes u_plane1] 0]
  set east_x [lindex [dict get $planes u_plane3] 0]
  set south_top [lindex [dict get $planes u_plane3] 3]
  set north_bottom [lindex [dict get $planes u_plane0] 1]
  set regions [list \
    input [list [list $die_x1 $die_y1 $middle_x $north_bottom]] \
    merge [list [list $middle_x $die_y1 $east_x $south_top]] \
    spine [list [list $middle_x $south_top $die_x2 $north_bottom]] \
    channels [list [list $die_x1 $north_bottom $die_x2 $die_y2] [list $east_x $die_y1 $die_x2 $south_top]]]
  set blocked $buffers
  dict for {name box} $planes {
    lappend blocked $box
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [box_of [$blockage getBBox]]
    }
  }
  set rows [row_boxes $block]
  if {![llength $rows]} {
    error "the top has no rows"
  }
  lassign [census $block] totals logic
  puts "TOP REGIONS ($::env(UTILIZATION_TOP))"
  puts [format "%-10s %12s %12s %8s %9s" region "free um2" "cells um2" cells density]
  set counted 0
  dict for {name boxes} $regions {
    set free 0
    foreach box $boxes {
      incr free [free_area $rows $blocked $box]
    }
    set area 0
    set count 0
    foreach cell $logic {
      lassign $cell c1 d1 c2 d2
      set x [expr {($c1 + $c2) / 2}]
      set y [expr {($d1 + $d2) / 2}]
      if {[covered $boxes $x $y]} {
        incr area [expr {($c2 - $c1) * ($d2 - $d1)}]
        incr count
      }
    }
    incr counted $count
    if {$free == 0} {
      puts [format "%-10s %12s %12.0f %8d %9s" $name blocked [um2 $block $area] $count -]
      if {$count} {
        fail "$count top cells lie in the blocked region $name"
      }
      continue
    }
    puts [format "%-10s %12.0f %12.0f %8d %8.2f%%" $name [um2 $block $free] [um2 $block $area] $count [expr {100.0 * $area / $free}]]
  }
  if {$counted != [llength $logic]} {
    fail "[expr {[llength $logic] - $counted}] top cells lie in no region"
  }
  odb::dbDatabase_destroy $db
}
puts ""
puts "UTILIZATION CHECKS DONE $failures"
