# DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Under a kept module the tree builder escapes the slashes in the names of
# its buffers and nets, and sign-off writes them with plain slashes. They are
# renamed here, or sign-off's SPEF would leave the clock tree unannotated.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain] && ![$object rename $plain]} {
    utl::error FLW 964 "[$object getName] cannot be renamed to $plain."
  }
}

# PARASITICS
# The routed database is timed with sign-off's own extraction, one SPEF for
# each corner, so the repairs below see the slack that sign-off reports.
# Only drivers without a net or alone on their net (the tree's dummy loads,
# test_mode) may stay unannotated.
set spef_files [dict create \
  slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef \
  fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef]

proc eco_read_parasitics {spef_files} {
  dict for {corner spef} $spef_files {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    utl::error FLW 965 "The parasitic annotation report cannot be read."
  }
  foreach name [lrange [split [string trim $text] \n] 1 end] {
    set name [string trim $name]
    if {[regexp {^Found } $name]} {
      continue
    }
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
      utl::error FLW 967 "$name, unannotated, is not in the database."
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 966 "The SPEF leaves $name unannotated."
    }
  }
}

eco_read_parasitics $spef_files

# CONSTRAINTS
# The SDC takes the mean register arrival from the annotated tree, and the
# SPEF is read again after it, because the timer keeps the reduced net
# models that it built while the SDC was read.
set ::env(SIGNOFF_MODE) implement
set ::clock_tree_built 1
source $::env(PLANE_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics $spef_files

# The flow never timed recovery, so the reset tree was built for slew alone.
# With the checks on, repair_timing sees the reset paths as setup endpoints.
sta::set_recovery_removal_checks_enabled 1

set report_file $::env(REPORTS_DIR)/6_0_eco.rpt
proc eco_report {report_file title} {
  set channel [open $report_file a]
  puts $channel $title
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
      puts $channel [format "  %-5s %-5s worst %8.4f ns at %s" $corner \
        [dict get {max setup min hold} $delay] [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path pin]]]
    }
  }
  close $channel
}
file delete $report_file
eco_report $report_file "Before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# NETS BEFORE THE EDITS
# A net is rerouted when its pins, their cells or their places differ after
# the edits, so each net's pins are recorded now.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [eco_net_pins $net]
}
set placement_status {}
foreach inst [$block getInsts] {
  dict set placement_status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# REPAIRS
source $::env(PLANE_DIR)/fastroute.tcl
global_route -start_incremental

# A pin near its slew or capacitance limit in sign-off's extraction (the
# SRAMs' data pins on long nets) gets a buffer beside it, or buffers along
# its net, since repair_design judges a net by its Steiner tree and passes
# it. The own limits of the ECO: pins from 90% of their limit, new nets
# estimated to 60% of it.
source $::env(PLANE_DIR)/../scripts/eco_cut.tcl
eco_place_setup
set violators [concat [eco_violators slew 0.9] [eco_violators capacitance 0.9]]
utl::info FLW 969 "[llength $violators] pins near their slew or capacitance limit."
eco_cut_nets $violators 1 0.6 sg13g2_buf_8

# Setup and recovery are repaired to a small margin only, since the slack
# now comes from sign-off's own parasitics. Buffers are not removed and pins
# not swapped, so that every change shows as a new or resized cell.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report $report_file "After the repairs, new wires estimated"

# A net that the cuts above gave to an SRAM input has no diode yet.
source $::env(FLOW_SCRIPTS_DIR)/block_diodes.tcl
set diode_count [block_diodes $::env(DIODE_CELL) $::env(DIODE_OFFSET) eco_sram_antenna]
utl::info FLW 973 "$diode_count antenna diodes added beside SRAM inputs and the gates they drive."

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell is locked, so detailed placement moves only the changes.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_status $name] ||
      [lindex [dict get $placement_status $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $name
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placement_status $name]} {
    $inst setPlacementStatus [lindex [dict get $placement_status $name] 0]
  }
}
check_placement -verbose
utl::info FLW 960 "[llength $changed] cells added or resized by the ECO."

# WIRES OF CHANGED NETS
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [eco_net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 961 "$rerouted nets to reroute."

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
file delete $drc_report
detailed_route {*}$route_args

# Long nets that were routed again can break the antenna rules again, so
# repair and route are repeated until they pass. After the first round the
# diodes go against the gates (gate_diodes.tcl says why).
source $::env(FLOW_SCRIPTS_DIR)/gate_diodes.tcl
set antenna_report $::env(REPORTS_DIR)/6_0_eco_antenna_round.log
for {set round 0} {$round < 4 && [check_antennas -report_file $antenna_report]} {incr round} {
  if {$round == 0} {
    repair_antennas -iterations 1
  } else {
    gate_diodes $::env(DIODE_CELL) $antenna_report eco_gate_antenna_$round
  }
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
  utl::error FLW 962 "Antenna violations remain after the ECO."
}
if {![design_is_routed]} {
  utl::error FLW 963 "The ECO left unrouted nets."
}
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  utl::error FLW 968 "The router left violations in $drc_report."
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
