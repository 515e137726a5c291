read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE IN SLABS
# The die is an L, and the abstract must leave the notch free for the
# sensor receiver. The outline is cut into horizontal slabs between the
# polygon's corner heights, each slab one rectangle of the L.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
if {[llength $corners] < 4} {
  error "top_abstract.tcl: the die has [llength $corners] corners"
}
set heights [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set slabs {}
for {set index 0} {$index < [llength $heights] - 1} {incr index} {
  set low [lindex $heights $index]
  set high [lindex $heights [expr {$index + 1}]]
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  set count [llength $corners]
  for {set edge 0} {$edge < $count} {incr edge} {
    lassign [lindex $corners $edge] x1 y1
    lassign [lindex $corners [expr {($edge + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  set crossings [lsort -integer $crossings]
  if {[llength $crossings] % 2} {
    error "top_abstract.tcl: the outline is not closed at height $middle"
  }
  foreach {left right} $crossings {
    lappend slabs [format "RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {double($left) / $dbu}] [expr {double($low) / $dbu}] \
      [expr {double($right) / $dbu}] [expr {double($high) / $dbu}]]
  }
}

# ABSTRACT
# Every layer that the block occupies is obstructed over the whole L, and
# the obstructions are then redrawn as the outline's slabs.
set draft $::env(ABSTRACT_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft
set input [open $draft]
set output [open $::env(ABSTRACT_LEF) w]
set in_obstruction 0
set layers 0
while {[gets $input line] >= 0} {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
  } elseif {$in_obstruction && [string match "LAYER *" $words]} {
    puts $output $line
    foreach slab $slabs {
      puts $output "     $slab"
    }
    incr layers
    continue
  } elseif {$in_obstruction && [string match "RECT *" $words]} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $draft
if {$layers == 0} {
  error "top_abstract.tcl: the abstract has no obstruction"
}
puts "top_abstract.tcl: $layers layers obstructed over [llength $slabs] slabs"
