# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, so the SDC is read again
# now that the tree exists. The SRAM branch below leaves the register tree
# alone, so the reference pins chosen here stay valid.
set ::clock_tree_built 1
source $::env(PLANE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set report_file $::env(REPORTS_DIR)/4_sram_clock.rpt
set report [open $report_file w]

# SRAM CLOCK PINS
# cts.tcl left them unconnected while the tree was built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
      dict lappend srams $inst $iterm
    }
  }
}
if {[dict size $srams] == 0} {
  utl::error FLW 950 "No unconnected SRAM clock pin found; cts.tcl must run before the tree."
}

# BRANCH GEOMETRY
# One trunk runs north from the clock pin along the corridor. Each SRAM takes
# a branch off it at the height of its own pin edge, just outside the halo,
# and the last buffer of the branch sits in front of the SRAM's clock pins.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set trunk_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set trunk_start [expr {[[$block getCoreArea] yMin] + 10 * $dbu}]
set fence [$block findRegion port_registers]
if {$fence ne "NULL"} {
  foreach box [$fence getBoundaries] {
    set trunk_start [expr {max($trunk_start, [$box yMax] + 10 * $dbu)}]
  }
}
set step [expr {round($::env(PLANE_SRAM_CLOCK_STEP) * $dbu)}]
set clearance [expr {round(($::env(PLANE_MACRO_HALO) + 10) * $dbu)}]

set branches {}
dict for {inst iterms} $srams {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set macro [$inst getBBox]
  if {2 * $pin_y < [$macro yMin] + [$macro yMax]} {
    set branch_y [expr {[$macro yMin] - $clearance}]
  } else {
    set branch_y [expr {[$macro yMax] + $clearance}]
  }
  dict set branches $inst [list $pin_x $branch_y]
}

# Trunk stops at every branch height, and no further apart than one step.
set stops [list $trunk_start]
foreach height [lsort -integer -unique [lmap {inst place} $branches {lindex $place 1}]] {
  set last [lindex $stops end]
  set count [expr {int(ceil(double($height - $last) / $step))}]
  for {set index 1} {$index <= $count} {incr index} {
    lappend stops [expr {$last + ($height - $last) * $index / $count}]
  }
}

# BUFFERS
set ::plane_buffer_master [$db findMaster $::env(PLANE_SRAM_CLOCK_BUFFER)]
foreach mterm [$::plane_buffer_master getMTerms] {
  switch [$mterm getIoType] {
    INPUT  { set ::plane_buffer_input [$mterm getName] }
    OUTPUT { set ::plane_buffer_output [$mterm getName] }
  }
}

proc plane_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::plane_buffer_master sram_clock_buffer_$name]
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$inst findITerm $::plane_buffer_input] connect $input_net
  [$inst findITerm $::plane_buffer_output] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# TRUNK
set trunk_nets {}
set net $port_net
set index 0
foreach y $stops {
  set net [plane_clock_buffer trunk_$index $trunk_x $y $net]
  dict set trunk_nets $y $net
  incr index
}

# BRANCHES
set branch_first {}
dict for {inst place} $branches {
  lassign $place pin_x branch_y
  set name [lindex [split [$inst getName] /] 0]
  set distance [expr {abs($pin_x - $trunk_x)}]
  set count [expr {max(1, int(ceil(double($distance) / $step)))}]
  set net [dict get $trunk_nets $branch_y]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$trunk_x + ($pin_x - $trunk_x) * $index / $count}]
    set net [plane_clock_buffer ${name}_$index $x $branch_y $net]
    if {$index == 1} {
      dict set branch_first $inst [$block findInst sram_clock_buffer_${name}_1]
    }
  }
  foreach iterm [dict get $srams $inst] {
    $iterm connect $net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The lead is the mean register arrival less the SRAM's clock arrival, both
# taken midway between the early and the late clock at the slow corner.
proc plane_sram_arrival {inst scene} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set late [lindex [find_timing_paths -path_delay min -to $pins -scenes $scene] 0]
  set early [lindex [find_timing_paths -path_delay max -to $pins -scenes $scene] 0]
  return [expr {([$late target_clk_delay] + [$early target_clk_delay]) / 2}]
}

# Branches that lead by too much get further buffers at their start, next to
# the trunk. A branch that lags cannot be sped up here and is only reported.
set lead_target $::env(PLANE_SRAM_CLOCK_LEAD)
set lead_tolerance 0.1
set pads {}
dict for {inst first} $branch_first {
  dict set pads $inst 0
  for {set round 0} {$round < 12} {incr round} {
    set lead [expr {[mean_clock_arrival core_clk slow] - [sta::time_sta_ui [plane_sram_arrival $inst slow]]}]
    if {$lead <= $lead_target + $lead_tolerance} {
      break
    }
    set name [lindex [split [$inst getName] /] 0]
    set input [$first findITerm $::plane_buffer_input]
    set input_net [$input getNet]
    set x $trunk_x
    set y [lindex [dict get $branches $inst] 1]
    $input disconnect
    set pad_net [plane_clock_buffer ${name}_pad_$round $x $y $input_net]
    $input connect $pad_net
    dict incr pads $inst
    detailed_placement
    estimate_parasitics -placement
  }
}

# REPORT BEFORE REPAIR
proc plane_sram_report {channel title} {
  puts $channel "$title"
  puts $channel [format "%-28s %6s %9s %9s %9s %9s %9s" sram corner "sram ns" "regs ns" "lead ns" "hold ns" "failing"]
  foreach inst $::plane_sram_insts {
    foreach scene {slow fast} {
      set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      set arrival [sta::time_sta_ui [plane_sram_arrival $inst $scene]]
      set mean [mean_clock_arrival core_clk $scene]
      set worst [lindex [find_timing_paths -path_delay min -to $pins -scenes $scene] 0]
      set failing [llength [find_timing_paths -path_delay min -to $pins -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      puts $channel [format "%-28s %6s %9.3f %9.3f %9.3f %9.3f %9d" [$inst getName] $scene \
        $arrival $mean [expr {$mean - $arrival}] [sta::time_sta_ui [$worst slack]] $failing]
    }
  }
  puts $channel ""
}
set ::plane_sram_insts [dict keys $srams]
plane_sram_report $report "Before timing repair"
dict for {inst count} $pads {
  utl::info FLW 951 "[$inst getName]: branch padded with $count buffers."
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORT AFTER REPAIR
plane_sram_report $report "After timing repair"
foreach scene {slow fast} {
  set pins [get_pins -of_objects [get_cells [lmap inst $::plane_sram_insts {$inst getName}]] -filter "direction == input"]
  puts $report "Worst hold paths into the SRAMs at the $scene corner"
  close $report
  report_checks -path_delay min -scenes $scene -to $pins -format full_clock_expanded >> $report_file
  set report [open $report_file a]
}
close $report
utl::info FLW 952 "SRAM clock and hold report in $report_file."
