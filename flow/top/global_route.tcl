source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
set ::clock_tree_built 1
set top_input 4_cts.odb
set top_parasitics none
source $::env(TOP_DIR)/read_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# Metal2 and Metal3 keep more capacity in reserve than the upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# BLOCK ANTENNAS
# The partition's abstract states no antenna values, and the SRAM views only
# part of their own wiring, so each block input and each gate that a block
# drives gets a diode (block_diodes.tcl).
source $::env(TOP_DIR)/../scripts/block_diodes.tcl
set diode_count [block_diodes $::env(DIODE_CELL) $::env(DIODE_OFFSET) block_antenna]
utl::info FLW 970 "$diode_count antenna diodes beside the blocks' input pins and the gates they drive."
global_connect
detailed_placement
check_placement -verbose

# REPAIR
# Slew and capacitance are repaired once more ahead of the route, on the
# placement's parasitics. A repair on the routes' parasitics reroutes each
# net that it changes on its own, and near the clock hub, which the route
# fills only after rip-up rounds, that reroute stopped with GRT-0232 at its
# first change. Timing is repaired by the tree stage before and by the ECO
# on the extraction after. The port registers are fixed, so they keep their
# size: a larger one would overlap its neighbours, and the legalizer can't
# move it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design
foreach inst $held {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose

# OUTPUT BUFFER CROSSINGS
# The inner pair of output buffer SRAMs (R0, pins down) stands between the
# buffer channel and the logic that feeds it. Over these macros Metal4 holds
# their own supply stripes and obstructions and Metal5 the grid's straps,
# so nets that crossed them met on TopMetal1 and in the gaps of the
# stripes, and the detailed route did not converge there. Signals are kept
# off Metal4 to TopMetal1 over the pair and go round it, through the gap
# between the two and past their outer ends.
set tech [ord::get_db_tech]
set closed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BUFFER_MASTER) || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  incr closed
}
if {$closed != 2} {
  utl::error FLW 914 "Expected two output buffer SRAMs in R0, found $closed."
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# ANTENNAS
# The top's own nets are repaired from the technology LEF's rules. The
# repair turns the global routes into wires to measure them and leaves those
# wires in the database, where the detailed router would take them for its
# own routing, so every wire but the drawn clock trunk's is removed after
# the check.
set drawn {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set drawn [$net getName] 1
  }
}
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
set removed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $drawn [$net getName]]} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 905 "Wires of the antenna check removed from $removed nets, [dict size $drawn] drawn nets kept."
global_connect

# CLOCK RULE
# The router drops the trunk rule of a net where it finds the spot crowded.
# Such nets are listed, since the trunks must keep it.
set dropped {}
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] && [$net getNonDefaultRule] eq "NULL"} {
    lappend dropped [$net getName]
  }
}
utl::info FLW 972 "[llength $dropped] clock trunk nets without their rule: $dropped"

# REPORT
estimate_parasitics -global_routing
set report_file $::env(REPORTS_DIR)/5_1_grt_timing.rpt
set report [open $report_file w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    utl::info FLW 971 [format "Worst %s slack at the %s corner at global route: %.3f ns." $check $corner $slack]
    puts $report [format "worst %s slack %s %.3f ns" $check $corner $slack]
  }
}
close $report
report_tns >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area

write_db $::env(RESULTS_DIR)/5_1_grt.odb
