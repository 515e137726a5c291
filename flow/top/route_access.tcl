# PIN ACCESS
# In its first iteration the detailed router finds no access point for some
# pins whose shape crosses the boundary between two of its workers
# (DRT-1231), although its pin access step found one for every pin. The
# workers are TOP_WORKER_GCELLS global route cells square, and the global
# route makes the cells, so the cells with such pins are moved clear of the
# boundaries between the global and the detailed route. Each pass moves
# every such cell just off the boundary, the shorter way east or west on
# its first try and the other way on its next, and one row up or down (then
# two) for a boundary in y, and legalizes. The legalizer puts some
# neighbours on a boundary in turn, so a few cells are left after
# TOP_BOUNDARY_PASSES passes.
proc row_orient_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x >= [$box xMin] && $x < [$box xMax]} {
      return [$row getOrient]
    }
  }
  return ""
}

proc clear_worker_boundaries {} {
  set block [ord::get_db_block]
  set gcells [[$block getGCellGrid] getGridX]
  set span [expr {([lindex $gcells 1] - [lindex $gcells 0]) * $::env(TOP_WORKER_GCELLS)}]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set tries {}
  for {set pass 1} {1} {incr pass} {
    set moves {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set across_x 0
      set across_y 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set low [expr {[$box xMin] % $span}]
        set high [expr {[$box xMax] % $span}]
        if {$high > 0 && $high < $low} {
          set across_x 1
        }
        set low [expr {[$box yMin] % $span}]
        set high [expr {[$box yMax] % $span}]
        if {$high > 0 && $high < $low} {
          set across_y 1
        }
      }
      if {$across_x || $across_y} {
        dict incr tries [$inst getName]
        set try [dict get $tries [$inst getName]]
        set dx 0
        if {$across_x} {
          set box [$inst getBBox]
          set east [expr {$span - [$box xMin] % $span}]
          set west [expr {[$box xMax] % $span}]
          set toward_east [expr {($east <= $west) == ($try % 2 == 1)}]
          set dx [expr {$toward_east ? $east : -$west}]
        }
        set dy [expr {$across_y * $row_height * (($try + 1) / 2) * ($try % 2 == 1 ? 1 : -1)}]
        lappend moves $inst $dx $dy
      }
    }
    set count [expr {[llength $moves] / 3}]
    if {!$count || $pass > $::env(TOP_BOUNDARY_PASSES)} {
      utl::info FLW 904 "$count cells keep a pin across a router worker boundary after [expr {$pass - 1}] passes."
      return
    }
    # A moved cell is held while the legalizer runs, since it would
    # otherwise go back to the gap that it left. Two moved cells may not
    # meet.
    set taken {}
    set held {}
    foreach {inst dx dy} $moves {
      lassign [$inst getLocation] x y
      set x [expr {$x + $dx}]
      set y [expr {$y + $dy}]
      set width [[$inst getMaster] getWidth]
      set free 1
      if {[dict exists $taken $y]} {
        foreach {start end} [dict get $taken $y] {
          if {$x < $end && $x + $width > $start} {
            set free 0
            break
          }
        }
      }
      set row_orient [row_orient_at $block $x $y]
      if {!$free || $row_orient eq ""} {
        continue
      }
      dict lappend taken $y $x [expr {$x + $width}]
      $inst setLocation $x $y
      if {$dy} {
        $inst setOrient $row_orient
      }
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
}

# The pins that the router still names are handled in rounds. Their cells
# are moved east, TOP_ACCESS_SHIFT sites on their first move and that many
# more on each move after, and legalized, and the route is run again. Each
# run reports the pins of one area only, and those of the next area show
# once the first is clear. A cell moves TOP_ACCESS_ROUNDS times at most, so
# the rounds end. Without the moves ahead of the global route, one top
# database gave 153 such pins in 20 rounds.
proc detailed_route_with_access {arguments} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set shift [expr {$::env(TOP_ACCESS_SHIFT) * [$site getWidth]}]
  set moves {}
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error $message
    }
    set moved {}
    foreach {line pin} $pins {
      set name [file dirname $pin]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 936 "The router named $pin, whose cell is not in the design."
      }
      if {[lsearch -exact $moved $inst] >= 0 || [$inst isFixed]} {
        continue
      }
      dict incr moves [$inst getName]
      if {[dict get $moves [$inst getName]] > $::env(TOP_ACCESS_ROUNDS)} {
        utl::error FLW 924 "$pin still has no access point after $::env(TOP_ACCESS_ROUNDS) moves of its cell."
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [dict get $moves [$inst getName]] * $shift}] $y
      lappend moved $inst
    }
    if {[llength $moved] == 0} {
      error $message
    }
    detailed_placement
    check_placement
    utl::info FLW 937 "Round $round: [expr {[llength $pins] / 2}] pins without access point, [llength $moved] cells moved east."
  }
}
