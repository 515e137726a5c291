source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
set ::clock_tree_built 1
set top_input 5_2_route.odb
set top_parasitics none
source $::env(TOP_DIR)/read_design.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Pins and places of every net, to find the nets that the repair touches.
proc top_net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [top_net_shapes]
global_route -start_incremental

# CLOCK FANOUT
# The tree builder gave the roots of a few region trees up to 32 sinks, over
# the kit's fanout limit of 8. Their sinks are split by position onto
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
  utl::info FLW 985 "[$net getName]: [llength $loads] sinks split onto $groups buffers."
  incr split_count
}
global_connect

# REPAIR
# The routes are gone from a routed database, so parasitics are estimated
# from placement. The margins stand in for the routes' detours and sign-off's
# 12% of extra capacitance at the slow corner. Slew binds at the partitions'
# weak outputs and at the output buffer's inputs.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(TOP_POST_ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_POST_ROUTE_SETUP_MARGIN) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(TOP_POST_ROUTE_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

# REROUTE
# Every net whose pins changed or moved loses its wires and is routed again.
set after [top_net_shapes]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 986 "$touched nets are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_antennas.log
if {![design_is_routed]} {
  utl::error FLW 987 "The design has unrouted nets."
}

write_db $::env(RESULTS_DIR)/5_3_repair.odb
