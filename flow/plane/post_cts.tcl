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

# Trunk stops are evenly spaced up to the highest branch, at most one step
# apart. A branch taps the trunk net that passes its height.
set top [tcl::mathfunc::max {*}[lmap {inst place} $branches {lindex $place 1}]]
set count [expr {max(1, int(ceil(double($top - $trunk_start) / $step)))}]
set stops {}
for {set index 0} {$index <= $count} {incr index} {
  lappend stops [expr {$trunk_start + ($top - $trunk_start) * $index / $count}]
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

# CLOCK ENTRY
# One buffer at the clock pin takes every load of the port's net, so that the
# pin drives one input. With the specification's sg13g2_buf_4 as the driver,
# the three tree roots on the pin's net gave it a 0.30 ns edge at the slow
# corner, over the clock-path limit. The buffer and its net need names of
# their own, since the SPEF name map takes both, and sign-off then reads no
# parasitics for the net.
set entry [odb::dbInst_create $block [$db findMaster $::env(PLANE_CLOCK_ENTRY_BUFFER)] clock_entry_buffer]
set entry_net [odb::dbNet_create $block clock_entry]
$entry_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $entry_net
}
foreach mterm [[$entry getMaster] getMTerms] {
  switch [$mterm getIoType] {
    INPUT  { [$entry findITerm [$mterm getName]] connect $port_net }
    OUTPUT { [$entry findITerm [$mterm getName]] connect $entry_net }
  }
}
$entry setLocation $trunk_x $trunk_start
$entry setPlacementStatus PLACED

# TRUNK
set trunk_nets {}
set net $entry_net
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
  set tap [lindex $stops 0]
  foreach y $stops {
    if {$y <= $branch_y} {
      set tap $y
    }
  }
  set net [dict get $trunk_nets $tap]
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
# The lead is taken against the registers that drive the SRAM's inputs, whose
# hold it sets, and not against the mean of the whole tree. Every clock is
# taken midway between its early and its late arrival. A register's clock
# arrival is read as the target clock of the checks at its own pins.
proc plane_clock_delay {pins scene} {
  set sum 0.0
  set count 0
  foreach delay {min max} {
    foreach end [find_timing_paths -path_delay $delay -to $pins -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1] {
      set sum [expr {$sum + [$end target_clk_delay]}]
      incr count
    }
  }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}

proc plane_sram_lead {inst scene} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set drivers {}
  foreach end [find_timing_paths -path_delay min -to $pins -scenes $scene \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set drivers [get_full_name [[[[$end path] start_path] pin] instance]] 1
  }
  set register_pins [get_pins -of_objects [get_cells [dict keys $drivers]] -filter "direction == input"]
  return [expr {[plane_clock_delay $register_pins $scene] - [plane_clock_delay $pins $scene]}]
}

# Branches that lead by too much get further buffers at their start, next to
# the trunk. A branch that lags cannot be sped up here and is only reported.
set lead_target $::env(PLANE_SRAM_CLOCK_LEAD)
set lead_tolerance 0.1
set pads {}
dict for {inst first} $branch_first {
  dict set pads $inst 0
  for {set round 0} {$round < 20} {incr round} {
    set lead [plane_sram_lead $inst slow]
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
  if {$lead < $lead_target - $lead_tolerance} {
    utl::warn FLW 954 [format "%s leads the registers by %.3f ns only." [$inst getName] $lead]
  }
}

# CLOCK FANOUT
# The tree builder gives the root buffer of some gated branches 16 sinks, over
# the kit's fanout limit of 8, which also holds on clock nets. Their sinks are
# split by position onto new buffers of the same size.
set fanout_limit 8
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    } else {
      set driver $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set groups [expr {int(ceil(double([llength $loads]) / $fanout_limit))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set inst [odb::dbInst_create $block $master clock_split_buffer_${split_count}_$group]
    set split_net [odb::dbNet_create $block clock_split_${split_count}_$group]
    $split_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    foreach mterm [$master getMTerms] {
      switch [$mterm getIoType] {
        INPUT  { [$inst findITerm [$mterm getName]] connect $net }
        OUTPUT { [$inst findITerm [$mterm getName]] connect $split_net }
      }
    }
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 955 "[$net getName]: [llength $loads] sinks split onto $groups buffers."
  incr split_count
}
global_connect
detailed_placement
estimate_parasitics -placement

# REPORT BEFORE REPAIR
proc plane_sram_report {channel title} {
  puts $channel "$title"
  puts $channel [format "%-28s %6s %9s %9s %9s %9s" sram corner "lead ns" "mean ns" "hold ns" "failing"]
  foreach inst $::plane_sram_insts {
    foreach scene {slow fast} {
      set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      set lead [plane_sram_lead $inst $scene]
      set mean [expr {[mean_clock_arrival core_clk $scene] - [plane_clock_delay $pins $scene]}]
      set worst [[lindex [find_timing_paths -path_delay min -to $pins -scenes $scene] 0] slack]
      set failing [llength [find_timing_paths -path_delay min -to $pins -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      puts $channel [format "%-28s %6s %9.3f %9.3f %9.3f %9d" [$inst getName] $scene \
        $lead $mean [sta::time_sta_ui $worst] $failing]
    }
  }
  puts $channel "The lead is over the registers that drive the SRAM, the mean over the tree's mean arrival."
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

# SUMMARY
foreach scene {slow fast} {
  foreach delay {max min} {
    set slack [[lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
    utl::info FLW 953 [format "Worst %s slack at the %s corner after the tree: %.3f ns." \
      [dict get {max setup min hold} $delay] $scene [sta::time_sta_ui $slack]]
  }
}
