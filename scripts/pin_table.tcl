if {![info exists ::env(PIN_TABLE_ODB)]} {
  error "set PIN_TABLE_ODB to the database to read"
}
set file $::env(PIN_TABLE_ODB)
if {![file readable $file]} {
  error "$file not found"
}
set db [odb::dbDatabase_create]
odb::read_db $db $file
set chip [$db getChip]
if {$chip eq "NULL"} {
  error "$file holds no design"
}
set block [$chip getBlock]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc grouped {value} {
  set text [format %.2f $value]
  regexp {^(-?)(\d+)(\.\d+)$} $text -> sign whole fraction
  while {[regsub {(\d)(\d{3})(,|$)} $whole {\1,\2\3} whole]} {}
  return "$sign$whole$fraction"
}

# OUTLINE EDGES
# An edge on the bounding box is named by its side. The L has one concave
# corner, so the two edges inside the box are the notch's.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
set edges {}
for {set index 0} {$index < $count} {incr index} {
  set first [$points get $index]
  set second [$points get [expr {($index + 1) % $count}]]
  set x1 [$first getX]
  set y1 [$first getY]
  set x2 [$second getX]
  set y2 [$second getY]
  if {$x1 == $x2} {
    if {$x1 == [$die xMin]} {
      set side west
    } elseif {$x1 == [$die xMax]} {
      set side east
    } else {
      set side "notch, east edge"
    }
    lappend edges [list $side x $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  } else {
    if {$y1 == [$die yMin]} {
      set side south
    } elseif {$y1 == [$die yMax]} {
      set side north
    } else {
      set side "notch, north edge"
    }
    lappend edges [list $side y $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  }
}

# PINS
# Each pin is given by the edge coordinate and the centre of its shape along
# the edge.
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      error "pin $name is not placed"
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes, one expected"
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    error "pin $name has no layer"
  }
  set found {}
  foreach edge $edges {
    lassign $edge side axis at low high
    if {$axis eq "x"} {
      set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set touches [expr {[$box xMin] == $at || [$box xMax] == $at}]
    } else {
      set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set touches [expr {[$box yMin] == $at || [$box yMax] == $at}]
    }
    if {$touches && $along >= $low && $along <= $high} {
      set found [list $side $axis [um $at] [um $along]]
      break
    }
  }
  if {$found eq {}} {
    error "pin $name lies on no edge of the outline"
  }
  set base $name
  set bit {}
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  lappend pins [list $base $bit [string tolower [$bterm getIoType]] [$layer getName] {*}$found]
}
if {[llength $pins] == 0} {
  error "$file has no pins"
}

# BUS GROUPS
# Bits of one bus on one edge and layer form a row while their indices run on
# without a gap.
set side_order [list west "notch, north edge" "notch, east edge" south east north]
set groups [dict create]
foreach pin $pins {
  lassign $pin base bit direction layer side
  dict lappend groups [list $base $direction $layer $side] $pin
}
set rows {}
dict for {key members} $groups {
  lassign $key base direction layer side
  if {[lindex $members 0 1] eq {}} {
    foreach pin $members {
      lappend rows $pin
    }
    continue
  }
  set members [lsort -integer -index 1 $members]
  set run [list [lindex $members 0]]
  foreach pin [lrange $members 1 end] {
    if {[lindex $pin 1] == [lindex $run end 1] + 1} {
      lappend run $pin
    } else {
      lappend rows $run
      set run [list $pin]
    }
  }
  lappend rows $run
}

set table {}
foreach row $rows {
  if {[llength [lindex $row 0]] == 1} {
    set row [list $row]
  }
  set first [lindex $row 0]
  set last [lindex $row end]
  lassign $first base low_bit direction layer side axis at start
  set stop [lindex $last 7]
  set high_bit [lindex $last 1]
  set label $base
  if {$low_bit ne {}} {
    set label "$base\[$high_bit:$low_bit\]"
  }
  if {[llength $row] > 1} {
    set span "[grouped $start] to [grouped $stop]"
    set pitch [grouped [expr {abs($stop - $start) / ([llength $row] - 1)}]]
  } else {
    set span [grouped $start]
    set pitch ""
  }
  if {$axis eq "x"} {
    set x [grouped $at]
    set y $span
  } else {
    set x $span
    set y [grouped $at]
  }
  lappend table [list [lsearch -exact $side_order $side] [expr {min($start, $stop)}] \
    "``$label``" $direction $side $layer $x $y $pitch]
}
set table [lsort -real -index 1 $table]
set table [lsort -integer -index 0 $table]

# TABLE
set heading [list pins direction side layer "x (um)" "y (um)" "pitch (um)"]
set widths [lmap cell $heading {string length $cell}]
foreach line $table {
  set cells [lrange $line 2 end]
  set widths [lmap width $widths cell $cells {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
  set padded [lmap cell $cells width $widths {format "%-*s" $width $cell}]
  return [string trimright [join $padded "  "]]
}
puts $rule
puts [table_line $heading $widths]
puts $rule
foreach line $table {
  puts [table_line [lrange $line 2 end] $widths]
}
puts $rule
