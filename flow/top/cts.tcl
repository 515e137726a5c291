source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
set ::clock_tree_built 0
set top_input 3_place.odb
set top_parasitics none
source $::env(TOP_DIR)/read_design.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clocks {core_clk link_clk}

# MACRO CLOCK PINS
# The partitions' clock pins and the output buffer's clock pins leave their
# clocks while the tree is built, so that the tree builder balances the top's
# registers alone. Each comes back on a branch of its own below.
set plane_pins {}
set sram_pins {}
foreach clock $clocks {
  dict set sram_pins $clock {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set clock ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clocks} {
        set clock [$bterm getName]
      }
    }
    if {$clock eq ""} {
      continue
    }
    $iterm disconnect
    if {[[$inst getMaster] getName] eq $::env(TOP_PLANE_MASTER)} {
      lappend plane_pins $iterm
    } else {
      dict lappend sram_pins $clock $iterm
    }
  }
}
if {[llength $plane_pins] != 4} {
  utl::error FLW 960 "Expected four partition clock pins on core_clk, found [llength $plane_pins]."
}
foreach clock $clocks {
  if {[llength [dict get $sram_pins $clock]] != 8} {
    utl::error FLW 961 "Expected eight output buffer clock pins on $clock, found [llength [dict get $sram_pins $clock]]."
  }
}

# REGISTER REGIONS
# The top's registers lie in far-apart groups (input region, spine, merge
# region, east edge), and one tree over all of them left leaf nets of up to
# 2.5 mm. Each clock's registers are therefore split into regions no wider
# than TOP_CLOCK_REGION, each cut made at the widest gap in the middle half
# of the registers along the longer side. Every region gets a root buffer
# and a tree of its own, and a branch from the hub below.
proc top_regions {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit || [llength $sinks] < 16} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set count [llength $sorted]
  set cut [expr {$count / 4}]
  set widest -1
  for {set index [expr {$count / 4}]} {$index < 3 * $count / 4} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [top_regions [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [top_regions [lrange $sorted $cut end] $limit]]
}

set region_master [$db findMaster $::env(TOP_CLOCK_BUFFER)]
set region_limit [expr {$::env(TOP_CLOCK_REGION) * $dbu}]
set region_nets {}
set ::regions {}
foreach clock $clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set index 0
  foreach region [top_regions $sinks $region_limit] {
    set name ${clock}_region_$index
    set root [odb::dbInst_create $block $region_master clock_root_$name]
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $region {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $net
    $root setLocation [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]
    $root setPlacementStatus PLACED
    lappend region_nets [$net getName]
    dict set ::regions $clock $name [lmap sink $region {
      set iterm [lindex $sink 0]
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    incr index
  }
  utl::info FLW 959 "$clock: [llength $sinks] registers in $index regions."
}
detailed_placement

# REGISTER TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most
# eight sinks.
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -apply_ndr none -clk_nets $region_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)
set_propagated_clock [all_clocks]

# The region roots leave the clock ports and are driven from the hub below.
set tree_roots {}
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      dict lappend tree_roots $clock $iterm
    }
  }
}

# CLOCK BUFFERS
set ::top_clock_buffer [$db findMaster $::env(TOP_CLOCK_BUFFER)]
set ::top_delay_buffer [$db findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
set ::top_clock_nets {}

# Buffers and their output nets take different names, since a netlist can't
# give a cell and a wire one name.
proc top_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master clock_buffer_$name]
  set net [odb::dbNet_create $block clock_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::top_clock_nets $net
  return $net
}

# A straight buffered line from (x1, y1) to (x2, y2). The first buffer sits
# a short way along it, so that the branches leaving one hub do not stack on
# one spot, the last at the end, and none are further apart than the step.
proc top_line {name input_net x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$::env(TOP_CLOCK_STEP) * $dbu}]
  set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
  set lead [expr {min($::env(TOP_CLOCK_SPREAD) * $dbu, $length)}]
  set count [expr {max(1, int(ceil(($length - $lead) / $step)))}]
  set net $input_net
  for {set index 0} {$index <= $count} {incr index} {
    set along [expr {$length > 0 ? ($lead + ($length - $lead) * $index / double($count)) / $length : 1.0}]
    set x [expr {$x1 + ($x2 - $x1) * $along}]
    set y [expr {$y1 + ($y2 - $y1) * $along}]
    set net [top_buffer $::top_clock_buffer ${name}_$index $x $y $net]
  }
  return $net
}

# One more delay buffer at the start of a branch, between its input net and
# its first buffer.
proc top_pad {name} {
  set block [ord::get_db_block]
  set first [$block findInst clock_buffer_${name}_0]
  set input [$first findITerm A]
  set input_net [$input getNet]
  set count 0
  while {[$block findInst clock_buffer_${name}_pad_$count] ne "NULL"} {
    incr count
  }
  lassign [$first getLocation] x y
  $input disconnect
  $input connect [top_buffer $::top_delay_buffer ${name}_pad_$count $x $y $input_net]
}

proc top_pads {name count} {
  for {set index 0} {$index < $count} {incr index} {
    top_pad $name
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival at a pin in ns, midway between early and late. The pin is
# found by its database name, whose escaped brackets get_pins would read as
# a pattern.
proc top_arrival {clock pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Trunk buffers keep two sites clear on each side, so that the router can
# reach their pins with the trunk rule instead of tapering to the default.
proc top_update {} {
  set trunk_buffers [lmap net $::top_clock_nets {[[$net getFirstOutput] getInst] getName}]
  set_placement_padding -instances $trunk_buffers -left 2 -right 2
  detailed_placement
  estimate_parasitics -placement
}

# GEOMETRY
# The hub lies in the spine, midway between the outer partition clock pins,
# so that the branches to the partitions are about equally long. The clocks
# enter on the west edge and run east along the spine to the hub.
set plane_xs {}
set plane_ys {}
foreach iterm $plane_pins {
  lassign [centre [$iterm getBBox]] x y
  lappend plane_xs $x
  lappend plane_ys $y
}
set hub_x [expr {([tcl::mathfunc::min {*}$plane_xs] + [tcl::mathfunc::max {*}$plane_xs]) / 2}]
set hub_y [expr {([tcl::mathfunc::min {*}$plane_ys] + [tcl::mathfunc::max {*}$plane_ys]) / 2}]
set pin_offset [expr {round($::env(TOP_CLOCK_PIN_OFFSET) * $dbu)}]

# TRUNKS
set hubs {}
foreach clock $clocks {
  lassign [centre [[$block findBTerm $clock] getBBox]] x y
  set start_x [expr {$x + $pin_offset}]
  dict set hubs $clock [top_line ${clock}_trunk [[$block findBTerm $clock] getNet] $start_x $y $hub_x $hub_y]
}

# PARTITION BRANCHES
# Each branch ends in a buffer just outside the partition, in front of its
# clock pin.
set ::plane_branches {}
foreach iterm $plane_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [centre [$iterm getBBox]] x y
  if {[$inst getOrient] eq "MX"} {
    set end_y [expr {$y + $pin_offset}]
  } else {
    set end_y [expr {$y - $pin_offset}]
  }
  set net [top_line ${name}_clock [dict get $hubs core_clk] $hub_x $hub_y $x $end_y]
  $iterm connect $net
  dict set ::plane_branches $name [$inst getName]/[[$iterm getMTerm] getName]
}

# OUTPUT BUFFER BRANCHES
# One branch for each clock runs to the middle of the 2 x 2 block of
# output buffers. There a buffer for each macro drives its port clock and
# its BIST clock, which share one net.
set ::sram_branches {}
foreach clock $clocks {
  set by_inst {}
  foreach iterm [dict get $sram_pins $clock] {
    dict lappend by_inst [$iterm getInst] $iterm
  }
  set sum_x 0
  set sum_y 0
  dict for {inst iterms} $by_inst {
    lassign [centre [[lindex $iterms 0] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [dict size $by_inst]}]
  set middle_y [expr {$sum_y / [dict size $by_inst]}]
  set net [top_line ${clock}_sram [dict get $hubs $clock] $hub_x $hub_y $middle_x $middle_y]
  set index 0
  dict for {inst iterms} $by_inst {
    lassign [centre [[lindex $iterms 0] getBBox]] x y
    set y [expr {$y < $middle_y ? $y + $pin_offset : $y - $pin_offset}]
    set leaf [top_buffer $::top_clock_buffer ${clock}_sram_leaf_$index $x $y $net]
    foreach iterm $iterms {
      $iterm connect $leaf
    }
    dict lappend ::sram_branches $clock [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]
    incr index
  }
}

# REGISTER BRANCHES
# A branch from the hub to the root of each region's tree. The regions are
# then padded until their mean arrivals agree at the slow corner.
foreach clock $clocks {
  foreach iterm [dict get $tree_roots $clock] {
    set root [$iterm getInst]
    set name [string range [$root getName] [string length clock_root_] end]
    lassign [$root getLocation] x y
    $iterm connect [top_line $name [dict get $hubs $clock] $hub_x $hub_y $x $y]
  }
}

# HUB FANOUT
# Each hub drives every branch of its clock, over the kit's fanout limit of
# 8, which holds on clock nets too. The branches are split by direction onto
# buffers beside the hub.
foreach clock $clocks {
  set net [dict get $hubs $clock]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {atan2($y - $hub_y, $x - $hub_x)}] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set split [top_buffer $::top_clock_buffer ${clock}_hub_$group $hub_x $hub_y $net]
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $split
    }
  }
  utl::info FLW 957 "$clock hub: [llength $loads] branches split onto $groups buffers."
}
top_update

# Mean arrival of a region's registers in ns.
proc top_region_arrival {clock name corner} {
  set sum 0.0
  set pins [dict get $::regions $clock $name]
  foreach pin $pins {
    set sum [expr {$sum + [top_arrival $clock $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set tolerance $::env(TOP_CLOCK_TOLERANCE)
foreach clock $clocks {
  set step 0.0
  for {set round 0} {$round < 8} {incr round} {
    set arrivals {}
    foreach name [dict keys [dict get $::regions $clock]] {
      dict set arrivals $name [top_region_arrival $clock $name slow]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set counts {}
    dict for {name arrival} $arrivals {
      if {$arrival < $latest - $tolerance} {
        dict set counts $name [expr {$step > 0 ? max(1, round(($latest - $arrival) / $step)) : 1}]
      }
    }
    if {![dict size $counts]} {
      break
    }
    dict for {name count} $counts {
      top_pads $name $count
    }
    top_update
    set name [lindex [dict keys $counts] 0]
    set step [expr {([top_region_arrival $clock $name slow] - [dict get $arrivals $name]) / [dict get $counts $name]}]
  }
  set arrivals [lmap name [dict keys [dict get $::regions $clock]] {top_region_arrival $clock $name slow}]
  utl::info FLW 958 [format "%s regions arrive from %.3f to %.3f ns slow." $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Pads on every region branch of a clock at once, which moves its registers
# as a whole.
proc top_register_pads {clock count} {
  foreach name [dict keys [dict get $::regions $clock]] {
    top_pads $name $count
  }
}

# PARTITION ARRIVALS
# The branches that arrive early are padded until every partition's clock
# pin is within the tolerance of the latest at the slow corner. The delay of
# one pad is measured on the first round, and later rounds add as many as the
# remaining gap needs.
set step 0.0
for {set round 0} {$round < 8} {incr round} {
  set arrivals {}
  dict for {name pin} $::plane_branches {
    dict set arrivals $name [top_arrival core_clk $pin slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set counts {}
  dict for {name arrival} $arrivals {
    if {$arrival < $latest - $tolerance} {
      dict set counts $name [expr {$step > 0 ? max(1, round(($latest - $arrival) / $step)) : 1}]
    }
  }
  if {![dict size $counts]} {
    break
  }
  dict for {name count} $counts {
    top_pads ${name}_clock $count
  }
  top_update
  set name [lindex [dict keys $counts] 0]
  set step [expr {([top_arrival core_clk [dict get $::plane_branches $name] slow] - [dict get $arrivals $name]) / [dict get $counts $name]}]
}
dict for {name pin} $::plane_branches {
  utl::info FLW 962 [format "%s clock pin at %.3f ns slow, %.3f ns fast." $name \
    [top_arrival core_clk $pin slow] [top_arrival core_clk $pin fast]]
}

# PARTITION PORT BALANCE
# A partition's own tree delays its registers by its internal latency, which
# its timing views hold in every arc. The top's registers must be late by
# about the same amount, or the paths into the partitions miss hold and those
# out of them miss setup. The register branch or all four partition branches
# are padded until the hold slack into the partitions' inputs at the fast
# corner equals that from their outputs, which centres the top's registers in
# the window.
set ::plane_inputs {}
set ::plane_outputs {}
foreach iterm $plane_pins {
  set inst_name [[$iterm getInst] getName]
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set pin_name [get_full_name $pin]
    if {[string match */scan_* $pin_name] || $pin_name eq "$inst_name/core_clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend ::plane_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend ::plane_outputs $pin
    }
  }
}

proc top_worst {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner {*}$args -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 963 "No $delay path at $corner for $args."
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc top_balance {} {
  set hold_in [top_worst min fast -to $::plane_inputs]
  set hold_out [top_worst min fast -through $::plane_outputs]
  set setup_in [top_worst max slow -to $::plane_inputs]
  set setup_out [top_worst max slow -through $::plane_outputs]
  utl::info FLW 964 [format "Partition ports: hold in %.3f, out %.3f ns fast; setup in %.3f, out %.3f ns slow; register mean %.3f ns slow." \
    $hold_in $hold_out $setup_in $setup_out [mean_clock_arrival core_clk slow]]
  return [expr {$hold_out - $hold_in}]
}

# Register mean less partition clock pin, at one corner.
proc top_offset {corner} {
  set pin [lindex [dict values $::plane_branches] 0]
  return [expr {[mean_clock_arrival core_clk $corner] - [top_arrival core_clk $pin $corner]}]
}

set step 0.0
for {set round 0} {$round < 8} {incr round} {
  set shift [expr {[top_balance] / 2}]
  if {abs($shift) < $tolerance} {
    break
  }
  set count [expr {$step > 0 ? max(1, round(abs($shift) / $step)) : 1}]
  set before [top_offset fast]
  if {$shift > 0} {
    top_register_pads core_clk $count
  } else {
    dict for {name pin} $::plane_branches {
      top_pads ${name}_clock $count
    }
  }
  top_update
  set step [expr {abs([top_offset fast] - $before) / $count}]
}
top_balance
utl::info FLW 968 [format "Top registers follow the partition clock pins by %.3f ns slow, %.3f ns fast." \
  [top_offset slow] [top_offset fast]]

# OUTPUT BUFFER LEAD
# The macros' input hold at the slow corner is near 1 ns, so their clock pins
# lead the registers around them (TOP_SRAM_CLOCK_LEAD). The macro branch is
# padded where the lead is too long. Where it is too short, the register
# branch is padded on link_clk, while on core_clk the partitions fix the
# register branch and the shortfall is only reported.
set lead_target $::env(TOP_SRAM_CLOCK_LEAD)

proc top_lead {clock} {
  set sram_arrival 0.0
  foreach pin [dict get $::sram_branches $clock] {
    set sram_arrival [expr {max($sram_arrival, [top_arrival $clock $pin slow])}]
  }
  return [expr {[mean_clock_arrival $clock slow] - $sram_arrival}]
}

foreach clock $clocks {
  set step 0.0
  for {set round 0} {$round < 8} {incr round} {
    set lead [top_lead $clock]
    set miss [expr {$lead - $lead_target}]
    if {abs($miss) <= $tolerance || ($miss < 0 && $clock eq "core_clk")} {
      break
    }
    set count [expr {$step > 0 ? max(1, round(abs($miss) / $step)) : 1}]
    if {$miss > 0} {
      top_pads ${clock}_sram $count
    } else {
      top_register_pads $clock $count
    }
    top_update
    set step [expr {abs([top_lead $clock] - $lead) / $count}]
  }
  set lead [top_lead $clock]
  if {$lead < $lead_target - $tolerance} {
    utl::warn FLW 969 [format "Output buffer clock pins on %s lead the registers by %.3f ns only." $clock $lead]
  }
  utl::info FLW 965 [format "Output buffer clock pins on %s lead the registers by %.3f ns slow." $clock $lead]
}

# TRUNK RULE
# Every net from the clock ports to the partitions, the macros and the roots
# of the register trees is routed at twice the minimum width and spacing,
# the short nets between the delay buffers at the start of a branch too.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $::top_clock_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach clock $clocks {
  assign_ndr -ndr clock_trunk -net [[[$block findBTerm $clock] getNet] getName]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, so the SDC is read again
# now that the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORT
set report_file $::env(REPORTS_DIR)/4_cts_timing.rpt
set report [open $report_file w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set slack [top_worst $delay $corner]
    set check [dict get {max setup min hold} $delay]
    utl::info FLW 966 [format "Worst %s slack at the %s corner after the tree: %.3f ns." $check $corner $slack]
    puts $report [format "worst %s slack %s %.3f ns" $check $corner $slack]
  }
}
foreach clock $clocks {
  set line [format "%s register mean arrival %.3f ns slow, %.3f ns fast" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  utl::info FLW 967 $line
  puts $report $line
}
close $report
top_balance
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

write_db $::env(RESULTS_DIR)/4_cts.odb
