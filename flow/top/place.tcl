# DESIGN
read_db $::env(RESULTS_DIR)/2_pdn.odb
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(PLANE_SLOW_LIB)] {
  read_liberty $lib
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTING LAYERS
# Metal2 and Metal3 keep more capacity in reserve than the upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# SPINE TUNNEL
# Where the spine runs between two partitions, one above the other, about
# 350 nets cross it in 121 um on their way to the partitions' pin
# corridors. Cells placed there took the tracks that those nets need, and
# global routing then overflowed into the partitions. Global placement
# keeps logic out of the spine from the partitions' west edge to
# TOP_TUNNEL_MARGIN short of their pins. The blockage is taken away after
# it, since the legalizer can't move a repair buffer on a crossing net far
# enough to leave the tunnel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set planes {}
set tunnels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PLANE_MASTER)} {
    lappend planes $inst
  }
}
foreach lower $planes {
  foreach upper $planes {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$low xMin] != [$high xMin] || [$low yMax] >= [$high yMin]} {
      continue
    }
    set pin_x [$low xMax]
    foreach inst [list $lower $upper] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          set pin_x [expr {min($pin_x, [[$iterm getBBox] xMin])}]
        }
      }
    }
    set x1 [$low xMin]
    set x2 [expr {$pin_x - round($::env(TOP_TUNNEL_MARGIN) * $dbu)}]
    set y1 [$low yMax]
    set y2 [$high yMin]
    if {$x2 <= $x1} {
      utl::error FLW 949 "The pins of [$lower getName] and [$upper getName] leave no spine tunnel."
    }
    lappend tunnels [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    utl::info FLW 948 [format "Spine tunnel between %s and %s: x %.2f to %.2f um, y %.2f to %.2f um." \
      [$lower getName] [$upper getName] [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] \
      [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
  }
}
if {[llength $tunnels] == 0} {
  utl::error FLW 949 "No partition stands above another, so the spine has no tunnel."
}

# GLOBAL PLACEMENT
# Timing-driven placement stays off, since its resizing trips over the scan
# flops on this kit.
global_placement -density $::env(PLACE_DENSITY)

# PORT REGISTERS
# The registers on the pixel bus and on the output stream move next to their
# pins and stay there. A second global placement then pulls the logic behind
# them into place.
set die [$block getDieArea]
set depth [expr {round($::env(TOP_PORT_REGISTER_DEPTH) * $dbu)}]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match pix_* [$bterm getName]] && ![string match out_* [$bterm getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin dx] > [$pin dy]} {
    set x [expr {$x < [$die xMax] / 2 ? $x + $depth : $x - $depth}]
  } else {
    set y [expr {$y < [$die yMax] / 2 ? $y + $depth : $y - $depth}]
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {!($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend port_registers $inst
      continue
    }
    if {$input} {
      continue
    }
    # An output behind a 2:1 mux of registers (the output stream's pin
    # stage) takes the mux and the registers whose only load is that mux.
    # The select register serves every pin and is left to the placer.
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend port_registers $inst
    foreach mux_input [$inst getITerms] {
      if {![$mux_input isInputSignal] || [$mux_input getNet] eq "NULL"} {
        continue
      }
      set loads 0
      set register ""
      foreach other [[$mux_input getNet] getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        } elseif {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} {
          set register [$other getInst]
        }
      }
      if {$register ne "" && $loads == 1} {
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        lappend port_registers $register
      }
    }
  }
}

# SRAM OUTPUT REGISTERS
# Each output buffer DOUT pin feeds a register that moves straight out from
# the pin, past the halo, into the channel that the pins face. Left to the
# placer, 23 of u_obuf2's port B registers went to the far side of the
# macro, and their nets crowded the Metal5 straps over it.
set sram_depth [expr {round(($::env(TOP_MACRO_HALO) + 4) * $dbu)}]
set sram_registers {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" ||
        ![string match *_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set gaps [list \
      [list [expr {$x - [$box xMin]}] -1 0] \
      [list [expr {[$box xMax] - $x}] 1 0] \
      [list [expr {$y - [$box yMin]}] 0 -1] \
      [list [expr {[$box yMax] - $y}] 0 1]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap dx dy
    set x [expr {$x + $dx * ($gap + $sram_depth)}]
    set y [expr {$y + $dy * ($gap + $sram_depth)}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [[$register getMaster] isSequential]} {
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        lappend port_registers $register
        lappend sram_registers $register
      }
    }
  }
}
set sram_registers [lsort -unique $sram_registers]
if {![llength $sram_registers]} {
  utl::error FLW 908 "No register found on an SRAM DOUT pin."
}
utl::info FLW 909 "[llength $sram_registers] registers moved beside their SRAM DOUT pins."

set port_registers [lsort -unique $port_registers]
detailed_placement
foreach inst $port_registers {
  $inst setPlacementStatus FIRM
}
utl::info FLW 940 "[llength $port_registers] port registers fixed beside their pins."
global_placement -skip_initial_place -density $::env(PLACE_DENSITY)
foreach blockage $tunnels {
  odb::dbBlockage_destroy $blockage
}

# READ SELECT REGISTERS
# The link reader's selects of the DOUT registers fan out to 64 bits and
# more along the channel. Global placement left their registers, and an
# inverter that synthesis put on one of them, up to 700 um north of most
# loads, beside the reader's control logic, and the fanout tree then took
# 1.9 ns of the 7.5 ns link cycle. Each reader register with 64 loads or
# more, and each inverter or buffer that it drives, moves to the median of
# its own loads.
proc leaf_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend loads $inst
      } elseif {[output_net $inst] ne ""} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc move_to_loads {inst} {
  set loads [leaf_loads [output_net $inst]]
  set xs [lsort -integer [lmap load $loads {lindex [$load getLocation] 0}]]
  set ys [lsort -integer [lmap load $loads {lindex [$load getLocation] 1}]]
  set middle [expr {[llength $loads] / 2}]
  $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
  $inst setPlacementStatus PLACED
  utl::info FLW 904 [format "%s moved to the median of its %d loads, %.1f %.1f um." [$inst getName] \
    [llength $loads] [expr {[lindex $xs $middle] / double($::dbu)}] [expr {[lindex $ys $middle] / double($::dbu)}]]
}

set select_registers 0
foreach inst [$block getInsts] {
  if {![string match u_pbuf/u_reader/* [$inst getName]] || ![[$inst getMaster] isSequential] ||
      [output_net $inst] eq "" || [llength [leaf_loads [output_net $inst]]] < 64} {
    continue
  }
  foreach iterm [[output_net $inst] getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] &&
        [output_net $cell] ne ""} {
      move_to_loads $cell
    }
  }
  move_to_loads $inst
  incr select_registers
}
if {$select_registers == 0} {
  utl::error FLW 913 "No link reader register drives 64 loads or more."
}

# SCAN CHAINS
# The top's own chains are stitched by flop position, before repair buffers
# the chain nets.
source $::env(SCAN_STITCH_TCL)

# REPAIR
# Setup repair ahead of the clock tree shows what the floorplan allows. Hold
# waits for the tree. The second electrical repair, with a margin for the
# legalizer, is needed because setup repair takes out buffers that held the
# slew at the SRAM pins (0.6 ns).
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_design -slew_margin 10 -cap_margin 10
global_connect

# DETAILED PLACEMENT
# Repair resizes some port registers, which can then overhang their row at
# the core's edge. They are legalized with the rest and fixed again.
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $port_registers {
  $inst setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose

# SUPPLY
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
# Clocks are still ideal, so paths into and out of the partitions are timed
# without the partitions' internal clock latency.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 2 -digits 3
report_design_area

write_db $::env(RESULTS_DIR)/3_place.odb
