# The limit checks, the places for new buffers and the cutting of long nets
# are shared with the partition's ECO.
source [file join [file dirname [info script]] .. scripts eco_cut.tcl]
source [file join [file dirname [info script]] .. scripts gate_diodes.tcl]

# PARASITICS
# The SPEF's drivers whose nets it leaves out or only partly covers are
# returned: their wires are open. Drivers alone on their net (the tree's
# dummy loads, tied inputs) are not counted.
proc eco_open_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    utl::error FLW 990 "The parasitic annotation report cannot be read."
  }
  set block [ord::get_db_block]
  set nets {}
  foreach line [split [string trim $text] \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
      continue
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
      utl::error FLW 991 "$name, not annotated, is not in the database."
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc eco_read_parasitics {spef_files} {
  dict for {corner spef} $spef_files {
    if {![file exists $spef]} {
      utl::error FLW 992 "$spef is missing."
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  return [eco_open_nets]
}

proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The signal nets named in the router's violation report.
proc eco_drc_nets {drc_report} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 907 "$name, in $drc_report, is not in the database."
    }
    if {![$net isSpecial] && [lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  return $nets
}

# ROUTING AND EXTRACTION
# The router also rewrites nets that it was not asked to route, and it can
# drop one segment of a clock trunk with the non-default rule and count no
# violation; the wire keeps a lone point in the segment's place. The
# drivers of such nets are then partly unannotated in the check session's
# extraction, and those nets are routed again at once, so that no pass
# times them without parasitics. Routing them again can break a few other
# trunks, so a pass routes up to five times. The SPEF of each corner is returned.
# Where the router leaves violations, the nets involved lose their wires and
# get new guides before the next route.
proc eco_route {pass report_file} {
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  set check_out $::env(RESULTS_DIR)/5_4_eco_check_$pass
  set spef_files [dict create slow $check_out.slow.spef fast $check_out.fast.spef]
  for {set route 1} {1} {incr route} {
    file delete $drc_report
    detailed_route {*}$route_args

    # Long nets that were routed again can break the antenna rules again, so
    # repair and route are repeated until they pass. After the first round
    # the diodes go against the gates (gate_diodes.tcl says why).
    set antenna_report $::env(REPORTS_DIR)/5_4_eco_antenna_round.log
    for {set round 0} {$round < 4 && [check_antennas -report_file $antenna_report]} {incr round} {
      if {$round == 0} {
        repair_antennas -iterations 1
      } else {
        gate_diodes $::env(DIODE_CELL) $antenna_report eco_gate_antenna_${pass}_${route}_$round
      }
      detailed_route {*}$route_args
    }
    if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
      utl::error FLW 998 "Antenna violations remain after the ECO."
    }
    if {![design_is_routed]} {
      utl::error FLW 999 "The ECO left unrouted nets."
    }
    if {![file exists $drc_report]} {
      utl::error FLW 989 "The router wrote no violation report."
    }
    if {[file size $drc_report] > 0} {
      set drc_nets [eco_drc_nets $drc_report]
      if {$route == 5 || ![llength $drc_nets]} {
        utl::error FLW 989 "The router left violations in $drc_report."
      }
      utl::warn FLW 906 "Pass $pass, route $route: violations left on [llength $drc_nets] nets, given new guides and routed again: $drc_nets"
      file copy -force $drc_report $::env(REPORTS_DIR)/5_4_eco_drc_${pass}_$route.rpt
      global_route -start_incremental
      eco_destroy_wires $drc_nets
      global_route -end_incremental
      continue
    }
    global_connect
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

    # CHECK SESSION
    set ::env(ECO_CHECK_ODB) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    set ::env(ECO_CHECK_OUT) $check_out
    set ::env(ECO_CHECK_TITLE) "Pass $pass, extracted after route $route"
    set ::env(ECO_CHECK_REPORT) $report_file
    set log $::env(LOG_DIR)/5_4_eco_check_${pass}_$route.log
    file delete {*}[dict values $spef_files]
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(TOP_DIR)/eco_check.tcl \
           > $log 2>@1}]} {
      utl::error FLW 956 "The check session of pass $pass failed, see $log."
    }

    set open_nets [eco_read_parasitics $spef_files]
    if {![llength $open_nets]} {
      return $spef_files
    }
    if {$route == 5} {
      utl::error FLW 996 "Pass $pass: [llength $open_nets] nets still open after $route routes: $open_nets"
    }
    utl::warn FLW 947 "Pass $pass, route $route: [llength $open_nets] nets open in the extraction, routed again: $open_nets"
    eco_destroy_wires $open_nets
  }
}

# The mean of the pins' centres.
proc eco_pins_centre {pins} {
  set centres {}
  foreach pin $pins {
    lappend centres [eco_pin_centre $pin]
  }
  set xs [lmap centre $centres {lindex $centre 0}]
  set ys [lmap centre $centres {lindex $centre 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Clock nets of the register trees with a load pin over the given slew at
# the slow corner, as {net slew}. Trunks (with their non-default rule) and
# nets into macros are left out.
proc eco_clock_slew_nets {limit} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set worst 0.0
    set on_macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_macro 1
      }
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
          utl::error FLW 981 "[$iterm getName] is not known to the timer."
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {!$on_macro && $worst > $limit} {
      lappend found [list [$net getName] $worst]
    }
  }
  return $found
}

# REPORT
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
  sta::redirect_file_append_begin $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}

# Worst slack of a delay type over both corners, in ns.
proc eco_worst_slack {delay} {
  set worst ""
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLOW STAGES
# A weak driver at the head of a long route can take over a nanosecond
# (1.49 ns for an o21ai_1 into 127 fF), and repair_timing can give up on it
# (RSZ-0075), since it judges the route by its Steiner tree. On every path
# within the margin, a stage whose load pin sees more than the given slew at
# the slow corner is mended: a buffer is resized up to sg13g2_buf_16, at
# least to the given cell, and any other driver gets the given cell beside
# it to take all its loads.
proc eco_slow_stages {pass slew_limit margin buffer} {
  set stages {}
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  foreach path_end $path_ends {
    # The path's pins are listed from the endpoint back.
    set pins [[$path_end path] pins]
    if {[get_full_name [lindex $pins 0]] eq [get_full_name [$path_end pin]]} {
      set pins [lreverse $pins]
    }
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set driver [lindex $pins [expr {$index - 1}]]
      set load [lindex $pins $index]
      if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} {
        continue
      }
      if {[catch {sta::sta_to_db_pin $driver} iterm] || $iterm eq "NULL"} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock] || [get_property $load slew_max] < $slew_limit} {
        continue
      }
      set name [get_full_name $driver]
      if {![dict exists $stages $name] || [dict get $stages $name] < [get_property $load slew_max]} {
        dict set stages $name [get_property $load slew_max]
      }
    }
  }

  regexp {_(\d+)$} $buffer -> least
  set resized 0
  set inserted 0
  dict for {driver_name slew} $stages {
    set iterm [sta::sta_to_db_pin [get_pins $driver_name]]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
      if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive] || $drive >= 16} {
        utl::info FLW 967 [format "Slow stage at %s (%s), slew %.3f ns: left." $driver_name $master $slew]
        continue
      }
      set larger sg13g2_buf_[expr {$drive < $least ? $least : 16}]
      replace_cell [$inst getName] $larger
      utl::info FLW 973 [format "Slow stage at %s (%s), slew %.3f ns: resized to %s." $driver_name $master $slew $larger]
      incr resized
      continue
    }
    set net [$iterm getNet]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    foreach bterm [$net getBTerms] {
      lappend loads [get_ports [$bterm getName]]
    }
    set name eco_stage_${pass}_$inserted
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $loads \
      -location [eco_pin_centre [get_pins $driver_name]] -buffer_name $name -net_name ${name}_net
    utl::info FLW 972 [format "Slow stage at %s (%s), slew %.3f ns: %s takes its %d loads." \
      $driver_name $master $slew $name [llength $loads]]
    incr inserted
  }
  utl::info FLW 971 "Pass $pass: [dict size $stages] slow stages, $resized buffers resized, $inserted buffers added."
}

# SCAN OUTPUTS
# The top's chains end on the output buffers' read registers, which load the
# SRAMs' unwritten words after reset, so scan_out would be unknown in
# functional operation. Each scan output is therefore gated with scan_en by
# an AND gate at the end of its chain: beside the last flip-flop, taking
# scan_en from the flip-flop's own SCE, in front of the scan path to the pin;
# or, for a partition's chain, beside the partition's pin with a buffer
# after it, taking scan_en from the nearest load of its buffer tree. Only
# short nets are added, because a gate input at the far end of a long net
# breaks the antenna rule (25 nets did with the gates at the pins, and the
# antenna round's routing then stalled).
proc eco_scan_out_gates {cell buffer enable} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ENABLE TREE
  set taps {}
  set pending [list [[$block findBTerm $enable] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend taps [list {*}[eco_pin_centre [get_pins [$iterm getName]]] $net]
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }

  # GATES
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      continue
    }
    # Back from the pin through buffers to the chain's end. The element is
    # the scan path's first pin after the end.
    set element $bterm
    set net [$bterm getNet]
    set end [$net getFirstOutput]
    while {$end ne "NULL" && ![[[$end getInst] getMaster] isBlock] &&
           [get_property [lindex [get_lib_cells */[[[$end getInst] getMaster] getName]] 0] is_buffer]} {
      set element [[$end getInst] findITerm A]
      set net [$element getNet]
      set end [$net getFirstOutput]
    }
    if {$end eq "NULL"} {
      utl::error FLW 970 "The chain of [$bterm getName] has no driver."
    }
    set name eco_scan_gate_$count
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set gated_net [odb::dbNet_create $block ${name}_out]
    set flop [$end getInst]
    set members [list $gate]
    if {[string match sg13g2_sdf* [[$flop getMaster] getName]]} {
      set from [eco_pin_centre [get_pins [$end getName]]]
      set enable_net [[$flop findITerm SCE] getNet]
      set distance 0.0
      [$gate findITerm A] connect $net
      $element disconnect
      $element connect $gated_net
    } else {
      # The buffer drives the port's net as the partition's pin did.
      set from [eco_pin_centre [get_pins [$end getName]]]
      set drive [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${name}_buffer]
      lappend members $drive
      set data_net [odb::dbNet_create $block ${name}_data]
      $end disconnect
      $end connect $data_net
      [$gate findITerm A] connect $data_net
      [$drive findITerm A] connect $gated_net
      [$drive findITerm X] connect $net
      set nearest {}
      foreach tap $taps {
        lassign $tap tap_x tap_y tap_net
        set distance [expr {abs($tap_x - [lindex $from 0]) + abs($tap_y - [lindex $from 1])}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $tap_net]
        }
      }
      lassign $nearest distance enable_net
    }
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $gated_net
    set place [eco_path_place $from [eco_pin_centre [get_ports [$bterm getName]]] 0.0]
    if {![llength $place]} {
      utl::error FLW 969 "No place for the gate of [$bterm getName]."
    }
    foreach inst $members {
      $inst setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 968 [format "%s: gate beside %s, %s from %s %.1f um away." \
      [$bterm getName] [$end getName] $enable [$enable_net getName] $distance]
    incr count
  }
  utl::info FLW 965 "$count scan outputs gated by $enable."
}
