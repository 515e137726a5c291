# PIN ACCESS
# The router can find no access point, in its first iteration, for a pin
# that lies within a micron of one of its worker boundaries (DRT-1231),
# although its pin access step found one for every pin. Each run reports
# the pins of one area only, and those of the next area show once the first
# is clear. The cells of the pins are moved east, TOP_ACCESS_SHIFT sites on
# their first move and that many more on each move after, and legalized,
# and the route is run again. A cell moves TOP_ACCESS_ROUNDS times at most,
# so the rounds end. On one top database the first area (x up to
# 2,620 um) gave 25, 5, 1 and 1 such pins, the last a clock buffer under a
# supply via stack, and the next (x 2,720 to 3,430 um) 20.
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
