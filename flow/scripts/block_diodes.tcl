# A diode beside every input pin of a hardened block (SRAM or partition) and
# beside every gate that a block output drives. The block's own wiring and
# gates lie outside what check_antennas can weigh: the SRAM views state only
# part of their internal Metal2 and the partition's abstract states nothing,
# so repair_antennas leaves such nets over the limit in the GDS. Nets that
# already carry a diode and do-not-touch nets (the drawn clock trunk) are
# left alone. Returns the number of diodes added.
proc block_diodes {diode_cell offset_um prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round($offset_um * $dbu)}]

  set master [$db findMaster $diode_cell]
  if {$master eq "NULL"} {
    utl::error FLW 971 "Diode cell $diode_cell not found."
  }
  set diode_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }

  # PROTECTED NETS
  set protected {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set protected [$net getName] 1
        }
      }
    }
  }

  # SITES
  # An input pin's diode sits just outside the block edge that the pin
  # touches, a load's diode on the load itself; placement legalizes both.
  set sites {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
        continue
      }
      if {[dict exists $protected [$net getName]]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin yMin] <= [$box yMin]} {
          set y [expr {[$box yMin] - $offset}]
        } elseif {[$pin yMax] >= [$box yMax]} {
          set y [expr {[$box yMax] + $offset}]
        } elseif {[$pin xMin] <= [$box xMin]} {
          set x [expr {[$box xMin] - $offset}]
        } else {
          set x [expr {[$box xMax] + $offset}]
        }
        lappend sites [list $net $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst eq $inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
            continue
          }
          lassign [$load_inst getLocation] x y
          lappend sites [list $net $x $y]
        }
      }
    }
  }

  # DIODES
  set core [$block getCoreArea]
  set count 0
  foreach site $sites {
    lassign $site net x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master ${prefix}_$count]
    [$inst findITerm $diode_pin] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}
