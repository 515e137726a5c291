# Trial of the drawn core_clk trunk (flow/top/trunk_wires.tcl) on the placed
# top of the release run; not part of the flow. The release database has the
# partition clock pin and the core_clk port pin at the plain width, so the
# prepare step widens them as the next builds draw them, and the flow's own
# clock tree stage then builds and draws the trunk. With W the trial's work
# folder, R its results folder and FLOW the ORFS make command with
# DESIGN_CONFIG=flow/top/config.mk WORK_HOME=W/top NUM_CORES=6 and
# PLANE_VIEWS set to the release run's partition views:
#   STEP=prepare IN_ODB=<release>/3_place.odb OUT_ODB=R/3_place.odb \
#     openroad -no_init -no_splash -exit runs/17_trunk_wires_trial.tcl
#   FLOW run RUN_SCRIPT=flow/top/cts.tcl RUN_LOG_NAME_STEM=4_cts
#   CLOCK_TRUNK_WORK=W/clock_trunk scripts/clock_trunk.sh R/4_cts.odb
#   STEP=timing IN_ODB=R/4_cts.odb OUT_DIR=W/timing openroad ... runs/17_trunk_wires_trial.tcl
#   STEP=alone IN_ODB=R/4_cts.odb OUT_DIR=W/alone THREADS=4 openroad ... runs/17_trunk_wires_trial.tcl
#   STEP=drc IN_ODB=R/4_cts.odb OUT_DIR=W/drc THREADS=4 openroad ... runs/17_trunk_wires_trial.tcl
#   FLOW run RUN_SCRIPT=flow/top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
#   FLOW run RUN_SCRIPT=flow/top/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
#   CLOCK_TRUNK_WORK=W/clock_trunk_route scripts/clock_trunk.sh R/5_2_route.odb
#   STEP=band IN_ODB=R/5_2_route.odb OUT_DIR=W/band openroad ... runs/17_trunk_wires_trial.tcl
#   GDS_ALLOW_EMPTY=<platform's> klayout -zz -rd design_name=rawenc_top \
#     -rd in_def=W/band/route.def -rd in_files="<cell, SRAM and partition GDS>" \
#     -rd seal_file= -rd layer_map= -rd out_file=W/band/route.gds \
#     -rd tech_file=W/top/objects/.../klayout.lyt -r $FLOW_HOME/util/def2stream.py
#   klayout -b -rd step=clip -rd dir=W/band -r runs/17_trunk_band.py
#   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
#     --path=W/band/band.gds --topcell=trunk_band --run_dir=W/band/drc \
#     --disable_extra_rules --no_density --no_feol --run_mode=flat
#   klayout -b -rd step=markers -rd dir=W/band -r runs/17_trunk_band.py
#   STEP=finish IN_ODB=R/5_2_route.odb OUT_ODB=W/finish.odb openroad ... runs/17_trunk_wires_trial.tcl
#   CLOCK_TRUNK_WORK=W/clock_trunk_finish scripts/clock_trunk.sh W/finish.odb
# The timing, alone and drc steps need the environment of the flow (FLOW
# vars, then source the vars.sh that it writes under W/top/objects).
set step $::env(STEP)
set in_odb $::env(IN_ODB)

# PREPARE
if {$step eq "prepare"} {
  read_db $in_odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # Partition clock pin 0.8 um wide, as PLANE_CLOCK_PIN_WIDTH draws it.
  set master [[ord::get_db] findMaster rawenc_plane]
  set mpin [lindex [[$master findMTerm core_clk] getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  odb::dbBox_create $mpin [$box getTechLayer] [expr {$centre - 400}] [$box yMin] [expr {$centre + 400}] [$box yMax]

  # Port pin 0.4 um tall in the middle of its row, as floorplan.tcl places it.
  set bterm [$block findBTerm core_clk]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] x1 x2 y
  set row_height 3780
  set y [expr {round((floor(double($y) / $row_height) + 0.5) * $row_height / 420.0) * 420}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 [expr {$y - 200}] $x2 [expr {$y + 200}]
  $bpin setPlacementStatus PLACED
  puts [format "core_clk pin at y %.3f um, partition clock pin %.3f um wide" [expr {$y / 1000.0}] \
    [expr {([[[$master findMTerm core_clk] getBBox] xMax] - [[[$master findMTerm core_clk] getBBox] xMin]) / 1000.0}]]
  write_db $::env(OUT_ODB)
}

# Clock slew and arrival at every pin of the trunk at the slow corner, from
# the parasitics of one source.
proc trunk_report {label} {
  set block [ord::get_db_block]
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_spine"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      set slew [get_property [get_pins $name] slew_max]
      set worst [expr {max($worst, $slew)}]
      set line [format "%s %-36s slew %.3f ns" $label $name $slew]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        sta::worst_slack_cmd max
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        append line [format ", arrival %.3f ns" [sta::time_sta_ui [dict get $times core_clk slow]]]
      }
      puts $line
    }
  }
  puts [format "%s worst trunk slew %.3f ns slow" $label $worst]
}

# TIMING
# The trunk as the clock tree stage estimates it, and as extracted from its
# drawn wires. The extraction holds the trunk's nets alone, so only the
# trunk's own pins are read from it.
if {$step eq "timing"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  set ::clock_tree_built 1
  set top_input [file tail $in_odb]
  set top_parasitics none
  source $::env(TOP_DIR)/read_design.tcl
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_spine"} {
      lappend trunk_nets [$net getName]
    }
  }

  estimate_parasitics -placement
  set_wire_rc -clock -resistance $::env(TOP_TRUNK_RESISTANCE) -capacitance $::env(TOP_TRUNK_CAPACITANCE)
  foreach name $trunk_nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  sta::delays_invalid
  trunk_report estimate
  foreach name $trunk_nets {
    report_net -digits 4 $name
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(OUT_DIR)
  set spef $::env(OUT_DIR)/trunk.spef
  write_spef -nets $trunk_nets $spef
  read_spef $spef
  trunk_report extracted
  foreach name $trunk_nets {
    report_net -digits 4 $name
  }
}

# ALONE
# Every signal net but the trunk's and the tap's is removed, and the router
# routes the tap and checks the trunk's drawn wires against the cells, the
# supply grid and each other.
if {$step eq "alone"} {
  read_db $in_odb
  set block [ord::get_db_block]
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_spine"} {
      incr kept
      continue
    }
    if {[$net getName] eq "clock_trunk_core_clk_tap"} {
      continue
    }
    odb::dbNet_destroy $net
  }
  puts "kept $kept trunk nets"
  file mkdir $::env(OUT_DIR)
  set_thread_count $::env(THREADS)
  set_routing_layers -signal Metal2-TopMetal1
  global_route -verbose
  detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
  write_db $::env(OUT_DIR)/alone.odb
}

# FINISH
# The finishing stage's trunk mends (notches at tapers, wide ends at the
# partition pins) run on the drawn trunk, to see what they do to it.
if {$step eq "finish"} {
  read_db $in_odb
  set block [ord::get_db_block]
  set ::env(TOP_PLANE_MASTER) rawenc_plane
  source $::env(TOP_DIR)/mend_tapers.tcl
  source $::env(TOP_DIR)/narrow_pin_ends.tcl
  write_db $::env(OUT_ODB)
}

# DRC
# The router's checker on the placed top with the trunk's nets alone, then
# again with one bad piece added to the trunk (a Metal5 wire across a supply
# via pad under a TopMetal1 strap), which it must flag.
if {$step eq "drc"} {
  read_db $in_odb
  set block [ord::get_db_block]
  file mkdir $::env(OUT_DIR)
  set_thread_count $::env(THREADS)

  # The checker needs the router's grid, which an empty global route makes.
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] ni {POWER GROUND} && ($rule eq "NULL" || [$rule getName] ne "clock_spine")} {
      odb::dbNet_destroy $net
    }
  }
  set_routing_layers -signal Metal2-TopMetal1
  global_route
  drt::check_drc -output_file $::env(OUT_DIR)/trunk_drc.rpt
  set net [$block findNet clock_trunk_core_clk_root]
  set rule [$net getNonDefaultRule]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set wire [$net getWire]
  set encoder [odb::new_dbWireEncoder]
  $encoder append $wire
  $encoder newPath $metal5 FIXED [$rule getLayerRule $metal5]
  $encoder addPoint 2760000 1905120
  $encoder addPoint 2800000 1905120
  $encoder end
  odb::delete_dbWireEncoder $encoder
  drt::check_drc -output_file $::env(OUT_DIR)/bad_drc.rpt
  foreach name {trunk_drc bad_drc} {
    set file [open $::env(OUT_DIR)/$name.rpt]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "$name: $count violations"
  }
}

# BAND
# The routed top as DEF for the GDS merge, with the trunk's shapes (layer,
# corners in um, net) and the clip boxes around them for KLayout. Each box
# holds one straight piece or via of the trunk with a margin of 6 um, so
# that the DRC run covers the trunk and its neighbours only.
if {$step eq "band"} {
  read_db $in_odb
  set block [ord::get_db_block]
  file mkdir $::env(OUT_DIR)
  write_def $::env(OUT_DIR)/route.def
  set shapes [open $::env(OUT_DIR)/trunk_shapes.txt w]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_spine"} {
      continue
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set layer_rule [$rule getLayerRule $layer]
        set half [expr {($layer_rule ne "NULL" ? [$layer_rule getWidth] : [$layer getWidth]) / 2}]
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last]} {
          lassign $last x1 y1
          lassign $point x2 y2
          puts $shapes [format "%s %.3f %.3f %.3f %.3f %s" [$layer getName] \
            [expr {(min($x1, $x2) - $half) / 1e3}] [expr {(min($y1, $y2) - $half) / 1e3}] \
            [expr {(max($x1, $x2) + $half) / 1e3}] [expr {(max($y1, $y2) + $half) / 1e3}] [$net getName]]
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lassign $last x y
        foreach box [[$decoder getVia] getBoxes] {
          puts $shapes [format "%s %.3f %.3f %.3f %.3f %s" [[$box getTechLayer] getName] \
            [expr {($x + [$box xMin]) / 1e3}] [expr {($y + [$box yMin]) / 1e3}] \
            [expr {($x + [$box xMax]) / 1e3}] [expr {($y + [$box yMax]) / 1e3}] [$net getName]]
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  close $shapes
}
