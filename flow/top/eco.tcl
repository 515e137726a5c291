source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TOP_DIR)/eco_procs.tcl
source $::env(TOP_DIR)/../scripts/block_diodes.tcl

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(PLANE_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PLANE_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_SOURCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC takes the register arrivals from the annotated tree, and the SPEF
# is read again after it, since the timer keeps the net models that it built
# while the SDC was read.
set spef_files [dict create \
  slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef \
  fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef]
eco_read_parasitics $spef_files
set ::env(SIGNOFF_MODE) implement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
file delete $report_file

# NETS BEFORE THE EDITS
# A net is routed again when its pins, their cells or their places differ
# after the edits, so each net's pins are recorded before them.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# PLACES FOR NEW BUFFERS
eco_place_setup

# CLOCK SLEW
# A leaf net of the tree that runs far past the SRAMs can be over the clock
# slew target with the tree's largest buffer driving it. A buffer of the
# driver's size then goes beside the registers that lie over 50 um from the
# driver and takes them over. Hold is repaired after it.
proc eco_clock_buffers {clock_nets pass} {
  set block [ord::get_db_block]
  set reach [expr {50 * [$block getDbUnitsPerMicron]}]
  set clock_count 0
  foreach item $clock_nets {
    lassign $item net_name worst
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [get_pins [$iterm getName]]
      }
    }
    if {![llength $far]} {
      utl::warn FLW 977 [format "%s: clock slew %.3f ns, no register over 50 um from its driver." $net_name $worst]
      continue
    }
    set centre [eco_pins_centre $far]
    set place [eco_path_place [eco_pin_centre [get_pins [$driver getName]]] $centre 0.9]
    if {![llength $place]} {
      utl::error FLW 983 "No place for a clock buffer on $net_name."
    }
    set name eco_clock_${pass}_$clock_count
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net $net_name -load_pins $far \
      -location $place -buffer_name $name -net_name ${name}_net
    [[sta::sta_to_db_pin [lindex $far 0]] getNet] setSigType CLOCK
    utl::info FLW 982 [format "%s: clock slew %.3f ns at the slow corner, %d registers moved to a new buffer." \
      $net_name $worst [llength $far]]
    incr clock_count
  }
}

# PORT BUFFERS
# Every signal port gets a buffer of its own between it and the logic, the
# partitions' pins included, unless only buffers, delay cells and diodes sit
# on its net. Clock ports feed their trunks and are left alone.
proc eco_port_buffers {pass} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set logic 0
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[$master isBlock] || ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
        set logic 1
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr cells
    }
    if {!$logic || !$cells} {
      continue
    }
    set port [get_ports [$bterm getName]]
    set from [eco_pin_centre $port]
    set to [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set place [eco_path_place $from $to [expr {min(0.5, 20.0 / max($length, 1.0))}]]
    if {![llength $place]} {
      utl::error FLW 975 "No place for a buffer at port [$bterm getName]."
    }
    set name eco_port_${pass}_$count
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $::env(TOP_ECO_PORT_BUFFER) -net [$net getName] \
        -location $place -buffer_name $name -net_name ${name}_net
    } else {
      insert_buffer -buffer_cell $::env(TOP_ECO_PORT_BUFFER) -load_pins $port \
        -location $place -buffer_name $name -net_name ${name}_net
    }
    incr count
  }
  utl::info FLW 974 "Pass $pass: $count ports given a buffer."
}

# PASSES
# Each pass reads the parasitics of the database before it (sign-off's own
# extraction at first, the check session's after that), cuts what is near a
# limit, repairs timing, routes the changed nets again and has the result
# extracted in a session of its own, until that extraction finds no net
# open. The last pass only reads.
remove_fillers
set fraction $::env(TOP_ECO_LIMIT_FRACTION)
set passes $::env(TOP_ECO_PASSES)

# BEST PASS
# A pass's edits can leave timing worse than they found it: a gate sized up
# for one path loads its driver more, and its nets are routed again. A
# routed pass is judged by its violations and then by its negative slack,
# and the ECO's output is the best of them.
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set best_copy $::env(RESULTS_DIR)/5_4_eco_best.odb
set best_pass 0
set best_score {}
proc eco_better {score best} {
  lassign $score violations slack
  lassign $best best_violations best_slack
  return [expr {$violations < $best_violations || ($violations == $best_violations && $slack >= $best_slack)}]
}
for {set pass 1} {1} {incr pass} {
  # The timer would take a net that the SPEF leaves out or only partly covers
  # by its pins alone, as if it had no wire. A pass therefore never starts on
  # such a net.
  set open_nets [eco_read_parasitics $spef_files]
  if {[llength $open_nets]} {
    set routed 0
    foreach name $open_nets {
      if {[[$block findNet $name] getWire] ne "NULL"} {
        incr routed
      }
    }
    utl::error FLW 997 [format "Pass %d: %d nets without full parasitics in %s, %d of them with wires: %s" \
      $pass [llength $open_nets] [dict get $spef_files slow] $routed [lrange $open_nets 0 19]]
  }
  set violators [concat [eco_violators slew $fraction] [eco_violators capacitance $fraction]]
  set clock_nets [eco_clock_slew_nets $::env(TOP_ECO_CLOCK_SLEW)]
  eco_report $report_file "Pass $pass, before its edits"
  set setup [eco_worst_slack max]
  set hold [eco_worst_slack min]
  utl::info FLW 993 [format "Pass %d: %d pins near their limits, %d clock nets over the slew target, setup %.3f ns, hold %.3f ns." \
    $pass [llength $violators] [llength $clock_nets] $setup $hold]
  if {$pass > 1} {
    set over [concat [eco_violators slew 1.0] [eco_violators capacitance 1.0]]
    set score [list [llength $over] [expr {min($setup, 0.0) + min($hold, 0.0)}]]
    if {$best_pass == 0 || [eco_better $score $best_score]} {
      file copy -force $output $best_copy
      set best_pass [expr {$pass - 1}]
      set best_score $score
    }
  }
  # A pass's own repairs can break timing elsewhere (a fanout split on the
  # reset tree did once), so a pass that sees negative slack repairs again.
  if {$pass > 1 && ![llength $violators] && ![llength $clock_nets] && $setup >= 0 && $hold >= 0} {
    break
  }
  if {$pass == $passes} {
    utl::warn FLW 976 [format "Left after the ECO: %s %s, setup %.3f ns, hold %.3f ns" $violators $clock_nets $setup $hold]
    break
  }

  set net_pins {}
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
  set placement_status {}
  foreach inst [$block getInsts] {
    dict set placement_status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }

  # Global routing follows every edit from here on, so that each new or
  # changed net gets guides. No call of the session names a congestion
  # report: the router keeps that name as a pointer into the Tcl string of
  # the call that gave it, and a later call writes its markers under
  # whatever the freed string holds by then.
  global_route -start_incremental
  # CLOCK FANOUT
  # The tree builder gave the roots of a few region trees up to 32 sinks,
  # over the kit's fanout limit of 8. Their sinks are split by position onto
  # buffers of the root's own size.
  set split_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength $loads] <= 8 || $driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name clock_split_${pass}_${split_count}_$group
      set inst [odb::dbInst_create $block $master clock_buffer_$name]
      set split_net [odb::dbNet_create $block $name]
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
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $split_net
      $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 984 "[$net getName]: [llength $loads] sinks split onto $groups buffers."
    incr split_count
  }
  global_connect

  if {$pass == 1} {
    eco_scan_out_gates sg13g2_and2_2 $::env(TOP_ECO_SLEW_BUFFER) scan_en
  }
  eco_port_buffers $pass

  # A port's net gets its buffer from eco_port_buffers just above, and
  # eco_cut_nets takes pins only.
  set pin_violators {}
  foreach violator $violators {
    if {[get_pins -quiet [lindex $violator 0]] ne ""} {
      lappend pin_violators $violator
    }
  }
  eco_cut_nets $pin_violators $pass $::env(TOP_ECO_SLEW_TARGET) $::env(TOP_ECO_SLEW_BUFFER)

  # The split roots are judged again, now with their new loads.
  eco_clock_buffers [eco_clock_slew_nets $::env(TOP_ECO_CLOCK_SLEW)] $pass

  # REPAIRS
  # Slew and capacitance get a small margin for the new nets, which are
  # estimated. Setup and hold are repaired to small margins, and buffers are
  # neither removed nor pins swapped, so every change shows as a new or
  # resized cell.
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  eco_slow_stages $pass 0.5 $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_SLEW_BUFFER)
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
  eco_report $report_file "Pass $pass, after the repairs, new wires estimated"

  # A net that the cuts and repairs above gave to a block input has no diode yet.
  set diode_count [block_diodes $::env(DIODE_CELL) $::env(DIODE_OFFSET) eco_block_antenna_$pass]
  utl::info FLW 917 "Pass $pass: $diode_count antenna diodes beside block inputs and the gates they drive."

  # PLACEMENT OF NEW AND RESIZED CELLS
  # Every other cell is locked, the clock trees' buffers among them, so that
  # detailed placement moves only the changes.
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
  utl::info FLW 994 "Pass $pass: [llength $changed] cells added or resized."

  # WIRES OF CHANGED NETS
  set reroute {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [eco_net_pins $net]} {
      continue
    }
    lappend reroute $name
  }
  eco_destroy_wires $reroute
  utl::info FLW 995 "Pass $pass: [llength $reroute] nets to route again."

  # ROUTING AND EXTRACTION
  global_route -end_incremental
  set spef_files [eco_route $pass $report_file]
}

if {$best_pass == 0} {
  utl::error FLW 915 "No pass of the ECO was routed and timed."
}
if {$best_pass != $pass - 1} {
  file copy -force $best_copy $output
  utl::warn FLW 916 [format "The ECO's output is the database of pass %d (%d pins over their limits, negative slack %.3f ns), since the passes after it left timing worse." \
    $best_pass {*}$best_score]
}
file delete $best_copy

foreach pass_files [glob -nocomplain $::env(RESULTS_DIR)/5_4_eco_check_*] {
  file delete $pass_files
}
