source $::env(SCRIPTS_DIR)/util.tcl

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

# PARASITICS
# The SPEF's drivers whose nets it leaves out or only partly covers are
# returned: their wires are open and are routed again below. Drivers alone on
# their net (the tree's dummy loads, tied inputs) are not counted.
set spef_files [dict create \
  slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef \
  fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef]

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
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  return [eco_open_nets]
}

foreach spef [dict values $spef_files] {
  if {![file exists $spef]} {
    utl::error FLW 992 "$spef is missing."
  }
}
eco_read_parasitics $spef_files

# CONSTRAINTS
# The SDC takes the register arrivals from the annotated tree, and the SPEF
# is read again after it, since the timer keeps the net models that it built
# while the SDC was read.
set ::env(SIGNOFF_MODE) implement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set open_nets [eco_read_parasitics $spef_files]
utl::info FLW 993 "[llength $open_nets] nets open in the source database: $open_nets"

set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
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
file delete $report_file
eco_report $report_file "Before the ECO"

# NETS BEFORE THE EDITS
# A net is routed again when its pins, their cells or their places differ
# after the edits, so each net's pins are recorded now.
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

# Global routing follows every edit from here on, so that each new or
# changed net gets guides.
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
    set name clock_split_${split_count}_$group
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

# SLEW
# The long nets along the crowded spine are routed at three to five times
# their length, so their slew shows only in the extraction, and repair_design,
# which judges a net by its Steiner tree, leaves them. Each net with a pin
# over its slew limit at the slow corner is cut here instead: a buffer beside
# the pin where the pin's own limit is below 1 ns (the SRAMs' inputs), else
# buffers spaced evenly between the driver and the loads, as many as the
# square law of a wire's delay asks for to reach TOP_ECO_SLEW_TARGET of the
# limit.
proc eco_violators {check} {
  sta::redirect_string_begin
  report_check_types -max_$check -violators -digits 4
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max $check" || [regexp {^(Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      lappend found [list $pin $limit $value $check]
      continue
    }
    utl::error FLW 988 "Report line of max $check not understood: $line"
  }
  return $found
}

proc eco_pin_centre {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # A port, or a port's pin, is found by its name.
  if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL"} {
    set term [$block findBTerm [get_full_name $pin]]
  }
  if {$term eq "NULL"} {
    utl::error FLW 985 "[get_full_name $pin] is not in the database."
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A place for a buffer lies on a row and at least 5 um from every macro.
set eco_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend eco_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set eco_macros {}
set eco_halo [expr {5 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend eco_macros [list [expr {[$box xMin] - $eco_halo}] [expr {[$box yMin] - $eco_halo}] \
      [expr {[$box xMax] + $eco_halo}] [expr {[$box yMax] + $eco_halo}]]
  }
}
proc eco_place_ok {x y} {
  global eco_rows eco_macros
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach box $eco_macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  foreach box $eco_rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The point at a fraction of the way from one point to another, first along
# x and then along y, or the other way round; the nearest fraction with a
# free place wins.
proc eco_path_place {from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach step {0 0.05 -0.05 0.1 -0.1 0.15 -0.15 0.2 -0.2 0.25 -0.25} {
    set f [expr {min(0.95, max(0.05, $fraction + $step))}]
    set d [expr {$f * $length}]
    foreach order {xy yx} {
      if {$order eq "xy"} {
        set dx [expr {min($d, abs($x1 - $x0))}]
        set x [expr {$x0 + ($x1 >= $x0 ? $dx : -$dx)}]
        set dy [expr {$d - $dx}]
        set y [expr {$y0 + ($y1 >= $y0 ? $dy : -$dy)}]
      } else {
        set dy [expr {min($d, abs($y1 - $y0))}]
        set y [expr {$y0 + ($y1 >= $y0 ? $dy : -$dy)}]
        set dx [expr {$d - $dy}]
        set x [expr {$x0 + ($x1 >= $x0 ? $dx : -$dx)}]
      }
      if {[eco_place_ok $x $y]} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# The nearest free place straight out from a macro pin's edge.
proc eco_macro_pin_place {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [eco_pin_centre $pin] x y
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin] / double($dbu)}] -1 0] \
    [list [expr {[$box xMax] / double($dbu) - $x}] 1 0] \
    [list [expr {$y - [$box yMin] / double($dbu)}] 0 -1] \
    [list [expr {[$box yMax] / double($dbu) - $y}] 0 1]]
  lassign [lindex [lsort -real -index 0 $edges] 0] gap dx dy
  foreach out {8 12 16 20 30 40 60} {
    foreach side {0 5 -5 10 -10 20 -20} {
      set px [expr {$x + $dx * ($gap + $out) + $dy * $side}]
      set py [expr {$y + $dy * ($gap + $out) + $dx * $side}]
      if {[eco_place_ok $px $py]} {
        return [list $px $py]
      }
    }
  }
  return {}
}

set slew_nets {}
foreach violator [concat [eco_violators slew] [eco_violators capacitance]] {
  lassign $violator pin_name limit slew check
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports $pin_name]
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $slew_nets $net] || $slew / $limit > [lindex [dict get $slew_nets $net] 0] / [lindex [dict get $slew_nets $net] 1]} {
    dict set slew_nets $net [list $slew $limit $pin_name $check]
  }
}
set slew_count 0
dict for {net_name worst} $slew_nets {
  lassign $worst slew limit pin_name check
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {$check eq "slew" && $limit < 1.0} {
    # Beside the pin, outside its macro's edge.
    set pin [get_pins $pin_name]
    set place [eco_macro_pin_place $pin]
    set plan [list [list $place [list $pin]]]
    set count 1
  } else {
    # A wire's slew grows with the square of its length, its capacitance
    # in proportion.
    set ratio [expr {$slew / ($::env(TOP_ECO_SLEW_TARGET) * $limit)}]
    if {$check eq "slew"} {
      set ratio [expr {sqrt($ratio)}]
    }
    set count [expr {max(1, int(ceil($ratio)) - 1)}]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [eco_pin_centre $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set load_centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set plan {}
    set downstream $loads
    for {set k $count} {$k >= 1} {incr k -1} {
      lappend plan [list [eco_path_place [eco_pin_centre $driver] $load_centre [expr {double($k) / ($count + 1)}]] $downstream]
      set downstream {}
    }
  }
  set current $net_name
  set index 0
  foreach step $plan {
    lassign $step place pins
    if {![llength $place]} {
      utl::error FLW 987 "No place for a slew buffer on $net_name."
    }
    set name eco_slew_${slew_count}_$index
    if {![llength $pins]} {
      # The next buffer towards the driver takes the input of the last one.
      set pins [get_pins $previous/A]
    }
    insert_buffer -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -net $current -load_pins $pins \
      -location $place -buffer_name $name -net_name ${name}_net
    set previous $name
    incr index
  }
  utl::info FLW 986 [format "%s: %s %.3f against %.3f at %s, %d buffers." $net_name $check $slew $limit $pin_name $count]
  incr slew_count
}

# REPAIRS
# Slew and capacitance get a small margin for the new nets, which are
# estimated from placement. Setup and hold are repaired to small margins,
# and buffers are neither removed nor pins swapped, so every change shows as
# a new or resized cell.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
eco_report $report_file "After the repairs, new wires estimated"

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
utl::info FLW 994 "[llength $changed] cells added or resized by the ECO."

# WIRES OF CHANGED AND OPEN NETS
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set reroute $open_nets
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
utl::info FLW 995 "[llength $reroute] nets to route again."

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
file delete $drc_report
detailed_route {*}$route_args

# Long nets that were routed again can break the antenna rules again, so
# repair and route are repeated until they pass.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}

# OPENS
# The router can leave a net that it routed again open without a violation
# (the trunk of link_clk lost its Metal3 wire so). The result is extracted,
# and the drivers that the extraction leaves partly unannotated have their
# nets routed again, twice at most.
define_process_corner -ext_model_index 0 X
set check_spef $::env(RESULTS_DIR)/5_4_eco_check.spef
for {set round 0} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $check_spef
  set open_nets [eco_read_parasitics [dict create slow $check_spef fast $check_spef]]
  if {![llength $open_nets]} {
    break
  }
  if {$round == 2} {
    utl::error FLW 996 "Nets still open after the ECO: $open_nets"
  }
  utl::warn FLW 997 "[llength $open_nets] nets open after routing, routed again: $open_nets"
  eco_destroy_wires $open_nets
  detailed_route {*}$route_args
}
file delete $check_spef

if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
  utl::error FLW 998 "Antenna violations remain after the ECO."
}
if {![design_is_routed]} {
  utl::error FLW 999 "The ECO left unrouted nets."
}
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  utl::error FLW 989 "The router left violations in $drc_report."
}
eco_report $report_file "After routing, nominal extraction"
global_connect

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
