# Antenna rounds on the routed partition with the Metal2 and Metal3
# cumulative area limits cut from 200 to ANTENNA_LIMIT, so that many gates
# are over. The first round is repair_antennas's; the later rounds are either
# more of repair_antennas (ANTENNA_LATER=repair) or gate_diodes.tcl
# (ANTENNA_LATER=gate). The cut limits live only in this session's memory.
# Run in the partition's flow environment on the routed full variant:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/plane/config.mk \
#     WORK_HOME=$PWD/build/plane FLOW_VARIANT=full ANTENNA_LIMIT=40 \
#     ANTENNA_LATER=gate run RUN_SCRIPT=$PWD/runs/24_antenna_rounds.tcl
# It prints the count of violated nets after each round, then the report's
# lines and the pins of each net still over. The database after the first
# round is saved, and ANTENNA_FROM=1 starts the later rounds from it.
source $::env(SCRIPTS_DIR)/load.tcl
set first_round [expr {[info exists ::env(ANTENNA_FROM)] ? $::env(ANTENNA_FROM) : 0}]
if {$first_round == 0} {
  load_design 5_2_route.odb 5_1_grt.sdc
} else {
  load_design 24_antenna_round0.odb 5_1_grt.sdc
}
source $::env(FLOW_SCRIPTS_DIR)/gate_diodes.tcl

set tech [[ord::get_db] getTech]
foreach name {Metal2 Metal3} {
  [[$tech findLayer $name] getDefaultAntennaRule] setCAR $::env(ANTENNA_LIMIT)
}

set report $::env(REPORTS_DIR)/24_antenna_round.log
set route_args [list -output_drc $::env(REPORTS_DIR)/24_antenna_drc.rpt -verbose 0]
set violations [check_antennas -report_file $report]
puts "ROUND start: $violations nets over $::env(ANTENNA_LIMIT)"
for {set round $first_round} {$round < 4 && $violations} {incr round} {
  if {$round == 0 || $::env(ANTENNA_LATER) eq "repair"} {
    repair_antennas -iterations 1
  } else {
    gate_diodes $::env(DIODE_CELL) $report antenna_trial_$round
  }
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $report]
  puts "ROUND $round ($::env(ANTENNA_LATER)): $violations nets over $::env(ANTENNA_LIMIT)"
  if {$round == 0} {
    write_db $::env(RESULTS_DIR)/24_antenna_round0.odb
    file copy -force $report $::env(REPORTS_DIR)/24_antenna_round0.log
  }
}

# DIODES OF THE NETS STILL OVER
# The report's required ratio on a layer turns from the plain limit to the
# diffusion limit once a diode or driver joins the gate through that layer or
# those below, so its lines show where each diode joins.
set block [ord::get_db_block]
set handle [open $report r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
    puts "NET $net_name"
    foreach iterm [[$block findNet $net_name] getITerms] {
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      puts [format "  %s (%s) pin at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
  } elseif {[regexp {Pin:|Layer:|Cumulative area ratio|Cumulative area\)} $line]} {
    puts "  [string trim $line]"
  }
}
close $handle
