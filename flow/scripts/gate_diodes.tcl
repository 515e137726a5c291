# A diode against each gate that check_antennas still finds over a limit,
# for the ECOs' antenna rounds after the first.
#
# repair_antennas puts its diode where the legalizer finds room, often a row
# or more from the gate, and the detailed router then joins it to the net
# through a layer above the one that is over its limit. While that layer is
# etched the diode is not yet joined to the gate, so the gate's ratio stays
# as it was, and the next round adds another diode with the same result.
# Here each diode is asked for at the gate pin itself, detailed placement
# moves only the new diodes to the nearest free site, and the nets are routed
# again from new global routes, so that the router joins gate and diode
# below the layer over its limit.
#
# The report is that of check_antennas -report_file. Returns the number of
# diodes added; a report that names no violated gate, or a gate that cannot
# be found, stops the run.
proc gate_diodes {diode_cell report_file prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $diode_cell]
  if {$master eq "NULL"} {
    utl::error FLW 924 "Diode cell $diode_cell not found."
  }
  set diode_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }

  # VIOLATED GATES
  # Blocks of the report: "Net: <net>", then per gate "Pin: <inst>/<pin>
  # (<master>)", then its layers, where a ratio over its limit ends in
  # "(VIOLATED)".
  set handle [open $report_file r]
  set net_name ""
  set pin_name ""
  set gates {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)\s*$} $line -> name]} {
      set net_name $name
      set pin_name ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\(\S+\)\s*$} $line -> name]} {
      set pin_name $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net_name eq "" || $pin_name eq ""} {
        utl::error FLW 925 "A violation in $report_file names no net or pin: $line"
      }
      dict set gates $pin_name $net_name
    }
  }
  close $handle
  if {![dict size $gates]} {
    utl::error FLW 925 "$report_file names no violated gate."
  }

  # SITES
  # Rows by their origin, and the spans that placed cells and blocks take
  # in each, for the rows within ROWS of a violated gate.
  set rows_each_way 4
  set gate_rows {}
  dict for {pin_name net_name} $gates {
    set slash [string last "/" $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    set iterm "NULL"
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    }
    if {$net eq "NULL" || $iterm eq "NULL"} {
      utl::error FLW 926 "Gate $pin_name on net $net_name of the antenna report not found."
    }
    dict set gate_rows $pin_name [list $iterm $net]
  }
  set rows {}
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set height [[[lindex [dict values $rows] 0 0] getSite] getHeight]
  set wanted {}
  dict for {pin_name item} $gate_rows {
    set y [lindex [[[lindex $item 0] getInst] getLocation] 1]
    for {set k -$rows_each_way} {$k <= $rows_each_way} {incr k} {
      dict set wanted [expr {$y + $k * $height}] {}
    }
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] <= $height} {
      if {[dict exists $wanted [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
      continue
    }
    dict for {y -} $wanted {
      if {$y < [$box yMax] && $y + $height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    dict for {y -} $wanted {
      if {$y < [$box yMax] && $y + $height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # DIODES
  # A diode goes in the nearest row, above or below, where a free site puts
  # its pin over the gate pin's column within a site or two, so that the
  # router joins the two on Metal2, the vertical layer; failing that, beside
  # the gate in its own row.
  global_route -start_incremental
  set count 0
  set diodes {}
  set width [$master getWidth]
  dict for {pin_name item} $gate_rows {
    lassign $item iterm net
    set inst [$iterm getInst]
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set gate_y [lindex [$inst getLocation] 1]
    set place {}
    foreach k {1 -1 2 -2 3 -3 4 -4} {
      set y [expr {$gate_y + $k * $height}]
      if {![dict exists $rows $y]} {
        continue
      }
      foreach row [dict get $rows $y] {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set base [expr {$origin + round(double($centre - $width / 2 - $origin) / $site) * $site}]
        foreach shift {0 -1 1 -2 2} {
          set x [expr {$base + $shift * $site}]
          if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
            continue
          }
          set free 1
          foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
              set free 0
              break
            }
          }
          if {$free} {
            set place [list $x $y [$row getOrient]]
            break
          }
        }
        if {[llength $place]} {
          break
        }
      }
      if {[llength $place]} {
        break
      }
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    [$diode findITerm $diode_pin] connect $net
    if {[llength $place]} {
      lassign $place x y orient
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus LOCKED
      dict lappend taken $y [list $x [expr {$x + $width}]]
    } else {
      $diode setOrient [$inst getOrient]
      $diode setLocation [expr {$centre - $width / 2}] $gate_y
      $diode setPlacementStatus PLACED
    }
    lappend diodes [list $diode $iterm $net]
    incr count
  }

  # Detailed placement moves only the diodes that found no free site.
  set placement_status {}
  foreach inst [$block getInsts] {
    dict set placement_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach item $diodes {
    set diode [lindex $item 0]
    if {[dict get $placement_status [$diode getName]] eq "PLACED"} {
      $diode setPlacementStatus PLACED
    } else {
      dict set placement_status [$diode getName] PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placement_status $name]} {
      $inst setPlacementStatus [dict get $placement_status $name]
    }
  }
  check_placement -verbose

  # NEW ROUTES
  foreach item $diodes {
    lassign $item diode iterm net
    set pin [$iterm getBBox]
    set box [[$diode findITerm $diode_pin] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
                         abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)) / double($dbu)}]
    utl::info FLW 927 [format "Diode %s for %s/%s on %s, %.2f um from the gate pin." [$diode getName] \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $distance]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return $count
}
