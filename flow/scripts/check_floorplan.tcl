# DATABASES
set stage detailed
if {[info exists ::env(PLACEMENT_STAGE)]} {
  set stage $::env(PLACEMENT_STAGE)
}
set placed_file $::env(RESULTS_DIR)/[expr {$stage eq "global" ? "3_3_place_gp.odb" : "3_place.odb"}]
if {[info exists ::env(CHECK_ODB)]} {
  set placed_file $::env(CHECK_ODB)
}
set floorplan_file $::env(RESULTS_DIR)/2_floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_file $::env(CHECK_FLOORPLAN_ODB)
}
set failures 0

# PROCEDURES
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc cell_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# LIMITS
# The top signal and supply layers come from the specification's limits file.
set limits_file $::env(PLANE_LIMITS)
if {![file readable $limits_file]} {
  puts "FAIL limits file $limits_file cannot be read"
  exit 1
}
set limits [read [open $limits_file]]
if {![regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] ||
    ![regexp -line {^\s*top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_layer]} {
  puts "FAIL $limits_file gives no top_layer or top_supply_layer"
  exit 1
}
set target $::env(PLANE_UTILIZATION)
set halo_um $::env(PLANE_MACRO_HALO)
set corridor_min 150.0

# UTILIZATION AT THE FLOORPLAN
# Rounding the side up to the row and site grid may take the floorplan up to
# three points under its target.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
lassign [cell_areas $block] cells macros
set utilization [expr {($cells + $macros) / $core_area}]
puts [format "floorplan utilization %.1f%% (target %.0f%%), core %s x %s um" \
  [expr {100 * $utilization}] [expr {100 * $target}] [um [$core dx]] [um [$core dy]]]
if {$utilization < $target - 0.03 || $utilization > $target + 0.01} {
  fail [format "floorplan utilization %.1f%% is not within 3 points under %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}
if {[$core dx] != [$core dy]} {
  fail "core is [um [$core dx]] by [um [$core dy]] um, not square"
}
odb::dbDatabase_destroy $floorplan_db

# PLACED DATABASE
read_db $placed_file
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($halo_um * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# RAIL VIAS
# No point of a Metal1 rail lies further from a via stack than the TopMetal1
# strap pitch of its net.
source $::env(FLOW_SCRIPTS_DIR)/rail_vias.tcl
foreach item [rail_via_summary $block $::env(PLANE_STRAP_PITCH)] {
  lassign $item net worst y over rails
  set line [format "%s rails: farthest point %.2f um from a via stack (rail at y %.2f um), limit %.2f um" $net $worst $y $::env(PLANE_STRAP_PITCH)]
  if {$over} {
    fail "$line, $over of $rails rails over"
  } else {
    puts $line
  }
}

# MACROS BY QUERY
# level, instance pattern, master pattern
set expected {
  {l1 *u_l1_rowbuf0/* RM_IHPSG13_2P_1024x32_*}
  {l1 *u_l1_rowbuf1/* RM_IHPSG13_2P_1024x32_*}
  {l2 *u_l2_rowbuf/*  RM_IHPSG13_2P_1024x32_*}
  {l3 *u_l3_rowbuf/*  RM_IHPSG13_2P_512x32_*}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set levels {}
foreach entry $expected {
  lassign $entry level inst_pattern master_pattern
  set found {}
  foreach inst $macros {
    if {[string match $inst_pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $inst_pattern ($master_pattern), expected one"
    continue
  }
  dict lappend levels $level [lindex $found 0]
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, expected 4"
}

# MACRO ORIENTATION
# Signal pins lie on the edge that faces the core's centre, and each level
# sits where the floorplan puts it.
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set pin_low 0
  set pin_high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] == [$box yMin]} {
      incr pin_low
    } elseif {[$pin_box yMax] == [$box yMax]} {
      incr pin_high
    }
  }
  set facing [expr {$pin_low && !$pin_high ? "south" : ($pin_high && !$pin_low ? "north" : "mixed")}]
  set wanted [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle_y ? "south" : "north"}]
  puts "macro [$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), pins face $facing"
  if {$facing ne $wanted} {
    fail "[$inst getName] faces its pins $facing, away from the logic"
  }
}
foreach inst [expr {[dict exists $levels l1] ? [dict get $levels l1] : {}}] {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$core yMax] - [$box yMax] >= $row_height} {
    fail "level 1 buffer [$inst getName] is not R0 on the north edge"
  }
}
if {[dict exists $levels l1] && [llength [dict get $levels l1]] == 2} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $levels l1]] west east
  if {[[$west getBBox] xMin] != [$core xMin] || [$core xMax] - [[$east getBBox] xMax] >= $site_width} {
    fail "level 1 buffers do not sit in the north corners"
  }
}
foreach {level side} {l2 west l3 east} {
  if {![dict exists $levels $level]} {
    continue
  }
  set inst [lindex [dict get $levels $level] 0]
  set box [$inst getBBox]
  set in_corner [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$core xMax] - [$box xMax] < $site_width}]
  if {[$inst getOrient] ne "MX" || [$box yMin] != [$core yMin] || !$in_corner} {
    fail "level [string index $level 1] buffer [$inst getName] is not MX in the south $side corner"
  }
}

# KEEP-OUTS
foreach inst $macros {
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || [$halo_box xMin] != $halo || [$halo_box yMin] != $halo ||
      [$halo_box xMax] != $halo || [$halo_box yMax] != $halo} {
    fail "[$inst getName] has no $halo_um um halo"
  }
}
# Global placement may still leave cells over a halo. Legalization puts them
# on rows, which stop short of every halo.
set intruders 0
foreach inst [expr {$stage eq "detailed" ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie in keep-outs"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      fail "row [$row getName] runs into the keep-out of [$macro getName]"
    }
  }
}

# UTILIZATION AFTER PLACEMENT
# Density counts the cells over the core that macros and halos leave free.
set core_area [expr {double([$core dx]) * [$core dy]}]
lassign [cell_areas $block] cells macro_area
set blocked 0.0
foreach macro $macros {
  set keepout [$macro getBBox]
  set width [expr {min([$keepout xMax] + $halo, [$core xMax]) - max([$keepout xMin] - $halo, [$core xMin])}]
  set height [expr {min([$keepout yMax] + $halo, [$core yMax]) - max([$keepout yMin] - $halo, [$core yMin])}]
  set blocked [expr {$blocked + double($width) * $height}]
}
set density [expr {$cells / ($core_area - $blocked)}]
puts [format "placed utilization %.1f%%, cell density over the free area %.1f%% (placement density %.2f)" \
  [expr {100 * ($cells + $macro_area) / $core_area}] [expr {100 * $density}] $::env(PLACE_DENSITY)]
if {$density > $::env(PLACE_DENSITY)} {
  fail [format "cell density %.1f%% over the free area exceeds the placement density" [expr {100 * $density}]]
}

# PIN CORRIDOR
if {[dict exists $levels l2] && [dict exists $levels l3]} {
  set corridor_low [expr {[[[lindex [dict get $levels l2] 0] getBBox] xMax] + $halo}]
  set corridor_high [expr {[[[lindex [dict get $levels l3] 0] getBBox] xMin] - $halo}]
} else {
  set corridor_low [$core xMin]
  set corridor_high [$core xMin]
}
set corridor_width [expr {double($corridor_high - $corridor_low) / $dbu}]
puts "pin corridor [um $corridor_low] to [um $corridor_high] um, [format %.2f $corridor_width] um clear"
if {$corridor_width < $corridor_min} {
  fail "pin corridor is [format %.2f $corridor_width] um, under $corridor_min um"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      if {[$box yMin] != [$die yMin]} {
        fail "pin $name is not on the south edge"
      }
      if {[$box xMin] < $corridor_low || [$box xMax] > $corridor_high} {
        fail "pin $name at [um [$box xMin]] um lies outside the corridor"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name is on [[$box getTechLayer] getName], above $top_layer"
      }
      if {$name eq "core_clk"} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ($corridor_low + $corridor_high) / 2)}]
        if {$offset > ($corridor_high - $corridor_low) / 20} {
          fail "core_clk lies [um $offset] um from the corridor's centre"
        }
      }
    }
  }
  if {!$shapes} {
    fail "pin $name is not placed"
  }
}
puts "$pins signal pins checked"

# PORT REGISTERS
# A port register takes its D from an input port or drives an output port,
# through port buffers at most. The last flop of a chain, which drives a scan
# output, is none. Port registers must lie in the corridor, which reaches up
# to the top of the level 3 buffer's halo.
proc port_registers {net direction} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master]} {
        if {($direction eq "INPUT" && $pin eq "D") || ($direction eq "OUTPUT" && $pin eq "Q")} {
          lappend found $inst
        }
      } elseif {[string match sg13g2_buf_* $master]} {
        set wanted [expr {$direction eq "INPUT" ? "A" : "X"}]
        if {$pin eq $wanted} {
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getName] eq [expr {$direction eq "INPUT" ? "X" : "A"}] && [$other getNet] ne "NULL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

if {[dict exists $levels l3]} {
  set corridor_top [expr {[[[lindex [dict get $levels l3] 0] getBBox] yMax] + $halo}]
  set registers 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" ||
        [string match "$::env(SCAN_OUT_PORT)*" [$bterm getName]]} {
      continue
    }
    foreach inst [port_registers [$bterm getNet] [$bterm getIoType]] {
      incr registers
      set box [$inst getBBox]
      if {[$box xMin] < $corridor_low || [$box xMax] > $corridor_high || [$box yMax] > $corridor_top} {
        fail "port register [$inst getName] of [$bterm getName] lies outside the corridor"
      }
    }
  }
  puts "$registers port registers checked"
}

# ROUTING LAYERS
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer], $top_layer is level $top_level"
}
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set metal5 [$tech findLayer Metal5]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set supply_pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] ne $supply_layer} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $supply_layer"
        }
      }
    }
  }
  if {!$supply_pins} {
    fail "[$net getName] has no supply pins"
  }

  # Metal5 carries supply only over the SRAMs and their halos, and nothing
  # lies above the supply layer. Via stacks and their metal patches (DRCFILL)
  # may stand anywhere.
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $supply_level} {
        fail "[$net getName] has a wire on [$layer getName], above $supply_layer"
      }
      if {$layer eq $metal5} {
        set over_macro 0
        foreach macro $macros {
          set macro_box [$macro getBBox]
          if {[$box xMin] >= [$macro_box xMin] - $halo && [$box xMax] <= [$macro_box xMax] + $halo &&
              [$box yMin] >= [$macro_box yMin] - $halo && [$box yMax] <= [$macro_box yMax] + $halo} {
            set over_macro 1
          }
        }
        if {!$over_macro} {
          fail "[$net getName] has a Metal5 wire at ([um [$box xMin]], [um [$box yMin]]) outside the SRAMs"
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers to the SCD pin of
# the next flop, and on from that flop's Q, until it reaches its scan output.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
  }
  return [list $flops $ports]
}

set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops have no scan"
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_name "$::env(SCAN_OUT_PORT)\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "scan chain $chain has no scan input"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set last ""
  while 1 {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] == 1 && ![llength $ports] && $length <= $scan_flops} {
      set last [lindex $flops 0]
      set net [[$last findITerm Q] getNet]
      incr length
      if {$net eq "NULL"} {
        fail "scan chain $chain stops at [$last getName], whose Q drives nothing"
        break
      }
      continue
    }
    if {![llength $flops] && $ports eq [list $out_name]} {
      break
    }
    fail "scan chain $chain breaks after $length flops (next flops [llength $flops], ports $ports)"
    break
  }
  set chained [expr {$chained + $length}]
  puts "scan chain $chain: $length flops, last [expr {$last eq "" ? "none" : [$last getName]}]"
  lappend lengths $length
  if {$last ne "" && [string match $::env(SCAN_NEVER_LAST) [$last getName]]} {
    fail "scan chain $chain ends on [$last getName], a synchronizer's first stage"
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# The chain count is fixed by the ports, so the chains are balanced within
# one flop and none is longer than the flops divided by the chains, rounded up.
set longest_allowed [expr {($scan_flops + $::env(SCAN_CHAINS) - 1) / $::env(SCAN_CHAINS)}]
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > $longest_allowed || $longest - $shortest > 1} {
    fail "scan chains hold $shortest to $longest flops, against at most $longest_allowed and within one flop"
  } else {
    puts "scan chains hold $shortest to $longest flops, at most $longest_allowed allowed"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
