# DESIGN
# After global placement the cells are not yet on rows, so their legality and
# their rail contacts wait for detailed placement. Macros, supply nets and the
# grid itself are checked at both stages.
set stage detailed
if {[info exists ::env(PLACEMENT_STAGE)]} {
  set stage $::env(PLACEMENT_STAGE)
}
set odb_file $::env(RESULTS_DIR)/[expr {$stage eq "global" ? "3_3_place_gp.odb" : "3_place.odb"}]
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set failures 0

# PROCEDURES
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# STANDARD CELLS
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {$stage eq "detailed" && [catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$master getSymmetryR90]} {
    lappend allowed R90 R270 MXR90 MYR90
  }
  if {$orient ni $allowed} {
    fail "$name in $orient, which its symmetry does not allow"
  }
}

# Macros must not overlap one another, nor their halos.
foreach inst $macros {
  foreach other $macros {
    if {$inst eq $other} {
      continue
    }
    set box [$inst getBBox]
    set other_box [$other getBBox]
    set halo [$inst getHalo]
    set left 0
    set bottom 0
    set right 0
    set top 0
    if {$halo ne "NULL"} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
    }
    if {[$box xMin] - $left < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $right &&
        [$box yMin] - $bottom < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $top} {
      fail "[$inst getName] and its halo overlap [$other getName]"
    }
  }
}

# SUPPLY
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set options [expr {$stage eq "detailed" ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      fail "check_power_grid on [$net getName]: $message"
    }
  }
}

if {$failures} {
  puts "check_placement: $failures failures in [file tail $odb_file] after $stage placement"
  exit 1
}
puts "check_placement: [file tail $odb_file] clean after $stage placement, [llength $macros] macros"
