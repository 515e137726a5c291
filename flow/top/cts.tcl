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
  trunk_estimate
}

# The placement estimate takes the drawn trunk for a plain clock wire, at
# about five times the resistance that the extraction gives it. Its nets
# are estimated again with the extraction's values per micron, and the
# clock wire values of the platform are then restored.
proc trunk_estimate {} {
  set_wire_rc -clock -resistance $::env(TOP_TRUNK_RESISTANCE) -capacitance $::env(TOP_TRUNK_CAPACITANCE)
  foreach net $::trunk_nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  sta::delays_invalid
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

# CORE CLOCK TRUNK
# core_clk reaches the partitions through few cells, whose nets
# trunk_wires.tcl draws as fixed wires at twice the minimum width, into the
# cell pins as well: a root buffer beside the port, repeaters on the way to
# the hub at least every TOP_TRUNK_STEP um, one arm buffer at the hub for
# each arm, a repeater halfway along each arm, and a buffer below each
# partition clock pin. Every arm is as long as the farthest partition buffer
# is from the hub. The west and east arms run along the spine's middle row.
# A partition pin near the hub gets an arm that runs out along the row below
# to its repeater and comes back on the next one, where its buffer sits. The
# top's own branches leave the trunk through one tap buffer at the hub.
set row_height [$::top_clock_buffer getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set trunk_padding [expr {round($::env(TOP_TRUNK_PADDING) * $dbu)}]
foreach mpin [[$::top_clock_buffer findMTerm X] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[$shape xMax] - [$shape xMin] >= 700 && [$shape yMax] - [$shape yMin] >= 290} {
      set x_offset [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
}

proc trunk_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  utl::error FLW 980 "No row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for a clock trunk buffer."
}

# A Metal4 riser must keep clear of the supply via stacks under the
# TopMetal1 straps, which sit on every rail it crosses.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc strap_clear {x y1 y2} {
  set margin [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach strap $::straps {
    lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
    if {$strap_y1 <= max($y1, $y2) && $strap_y2 >= min($y1, $y2) &&
        $x > $strap_x1 - $margin && $x < $strap_x2 + $margin} {
      return 0
    }
  }
  return 1
}

# A trunk buffer at the first free site from x in the given direction: it
# overlaps no other trunk buffer with its padding, its X riser to riser_y
# (if any) clears the straps, and in the feed row it keeps off the
# partition stubs. A flipped buffer has its A pin on the west side. It is
# fixed, and placement blockages keep its padding free of other cells.
set trunk_cells {}
proc trunk_place {name x y direction riser_y flip} {
  global block site_width trunk_padding x_offset trunk_cells stub_xs feed_row
  set row [trunk_row $x $y]
  set row_box [$row getBBox]
  set master $::top_clock_buffer
  set width [$master getWidth]
  set riser_offset [expr {$flip ? $width - $x_offset : $x_offset}]
  set origin [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_width) * $site_width}]
  while 1 {
    set free 1
    foreach cell $trunk_cells {
      lassign $cell cell_y cell_x1 cell_x2
      if {$cell_y == [$row_box yMin] && $origin - $trunk_padding < $cell_x2 && $origin + $width + $trunk_padding > $cell_x1} {
        set free 0
      }
    }
    if {$riser_y ne "" && ![strap_clear [expr {$origin + $riser_offset}] [$row_box yMin] $riser_y]} {
      set free 0
    }
    if {$row eq $feed_row} {
      foreach stub_x $stub_xs {
        if {$stub_x > $origin - $trunk_padding && $stub_x < $origin + $width + $trunk_padding} {
          set free 0
        }
      }
    }
    if {$free} {
      break
    }
    incr origin [expr {$direction * $site_width}]
  }
  set inst [odb::dbInst_create $block $master clock_buffer_$name]
  set orient [$row getOrient]
  if {$flip} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $origin [$row_box yMin]
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create $block [expr {$origin - $trunk_padding}] [$row_box yMin] $origin [$row_box yMax]
  odb::dbBlockage_create $block [expr {$origin + $width}] [$row_box yMin] [expr {$origin + $width + $trunk_padding}] [$row_box yMax]
  lappend trunk_cells [list [$row_box yMin] $origin [expr {$origin + $width}]]
  return $inst
}

proc trunk_connect {inst input_net} {
  set net [odb::dbNet_create [ord::get_db_block] clock_trunk_[string range [$inst getName] [string length clock_buffer_] end]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

proc pin_x {inst name} {
  return [lindex [centre [[$inst findITerm $name] getBBox]] 0]
}

# ROWS
# The spine row holds the west and east arms and their partition buffers,
# the feed row above it the feed's repeaters and the hub buffers, and the
# two rows below it the turning arm.
set stub_xs $plane_xs
set spine_y [expr {([tcl::mathfunc::min {*}$plane_ys] + [tcl::mathfunc::max {*}$plane_ys]) / 2}]
set spine_row [trunk_row $hub_x $spine_y]
set spine_centre [expr {[[$spine_row getBBox] yMin] + $row_height / 2}]
set feed_centre [expr {$spine_centre + $row_height}]
set feed_row [trunk_row $hub_x $feed_centre]
set out_centre [expr {$spine_centre - $row_height}]
set back_centre [expr {$spine_centre - 2 * $row_height}]

# ARMS
set reach [tcl::mathfunc::max {*}[lmap x $plane_xs {expr {abs($x - $hub_x)}}]]
set arms {}
foreach iterm $plane_pins {
  set x [lindex [centre [$iterm getBBox]] 0]
  if {abs($x - $hub_x) < $reach / 2} {
    dict lappend arms centre $iterm
  } elseif {$x < $hub_x} {
    dict lappend arms west $iterm
  } else {
    dict lappend arms east $iterm
  }
}

# BUFFERS
set width [$::top_clock_buffer getWidth]
set plane_buffers {}
foreach arm [dict keys $arms] {
  set row_centre [expr {$arm eq "centre" ? $back_centre : $spine_centre}]
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [dict get $arms $arm]] {
    lassign [centre [$iterm getBBox]] x y
    set towards [expr {$y > $row_centre ? $row_height : -$row_height}]
    set inst [trunk_place [[$iterm getInst] getName]_clock [expr {$x - $x_offset}] $row_centre 1 \
      [expr {$row_centre + $towards}] 0]
    lappend plane_buffers [list $arm $inst $iterm]
  }
}

# The feed from the root to the hub is cut into equal segments of at most
# TOP_TRUNK_STEP um, and at least two.
set port [$block findBTerm core_clk]
lassign [centre [$port getBBox]] port_x port_y
set root [trunk_place core_clk_root [[$block getCoreArea] xMin] $port_y 1 $feed_centre 1]
set trunk_step [expr {$::env(TOP_TRUNK_STEP) * $dbu}]
set feed_start [pin_x $root X]
set feed_segments [expr {max(2, int(ceil(double($hub_x - $feed_start) / $trunk_step)))}]
set repeaters {}
for {set index 1} {$index < $feed_segments} {incr index} {
  lappend repeaters [trunk_place core_clk_repeater_$index \
    [expr {$feed_start + ($hub_x - $feed_start) * $index / $feed_segments - $width / 2}] $feed_centre 1 "" 1]
}
set hub_buffers {}
dict set hub_buffers west [trunk_place core_clk_west [expr {$hub_x - $x_offset - 2 * $width}] $feed_centre -1 $spine_centre 0]
dict set hub_buffers east [trunk_place core_clk_east [expr {$hub_x + $width}] $feed_centre 1 $spine_centre 0]
if {[dict exists $arms centre]} {
  dict set hub_buffers centre [trunk_place core_clk_centre [expr {$hub_x + 2 * $width}] $feed_centre 1 $out_centre 0]
}
set tap [trunk_place core_clk_tap [expr {$hub_x - $x_offset - 4 * $width}] $feed_centre -1 "" 0]

# ARM REPEATERS
# A straight arm's repeater sits halfway along it in the spine row, with
# its A pin towards the hub. The turning arm runs out west along the row
# below the spine to its repeater, which sits where the arm's length
# matches the longest straight arm's, and comes back on the next row to its
# buffers.
set arm_repeaters {}
set length 0
foreach item $plane_buffers {
  lassign $item arm inst
  if {$arm ne "centre"} {
    set length [expr {max($length, abs([pin_x $inst A] - [pin_x [dict get $hub_buffers $arm] X]))}]
  }
}
foreach arm {west east} {
  if {![dict exists $arms $arm]} {
    continue
  }
  set start [pin_x [dict get $hub_buffers $arm] X]
  set ends [lmap item $plane_buffers {
    lassign $item item_arm inst
    if {$item_arm ne $arm} continue
    pin_x $inst A
  }]
  set end [expr {$arm eq "west" ? [tcl::mathfunc::min {*}$ends] : [tcl::mathfunc::max {*}$ends]}]
  dict set arm_repeaters $arm [trunk_place core_clk_${arm}_repeater [expr {($start + $end - $width) / 2}] \
    $spine_centre 1 $spine_centre [expr {$arm eq "east"}]]
}
if {[dict exists $arms centre]} {
  set start [pin_x [dict get $hub_buffers centre] X]
  set ends [lmap item $plane_buffers {
    lassign $item arm inst
    if {$arm ne "centre"} continue
    pin_x $inst A
  }]
  set turn_x [expr {round(($start + [tcl::mathfunc::max {*}$ends] - $length) / 2)}]
  dict set arm_repeaters centre [trunk_place core_clk_centre_repeater [expr {$turn_x - $width / 2}] \
    $out_centre 1 $back_centre 0]
}
foreach arm [dict keys $arm_repeaters] {
  set half [expr {abs([pin_x [dict get $arm_repeaters $arm] A] - [pin_x [dict get $hub_buffers $arm] X]) / $dbu}]
  utl::info FLW 983 [format "The %s arm's repeater is %.1f um from the hub." $arm $half]
}

# NETS
# arm_nets holds each arm's last net, which drives the partition buffers.
set feed_net [trunk_connect $root [$port getNet]]
foreach repeater $repeaters {
  set feed_net [trunk_connect $repeater $feed_net]
}
set arm_nets {}
dict for {arm inst} $hub_buffers {
  set lead_net [trunk_connect $inst $feed_net]
  if {[dict exists $arm_repeaters $arm]} {
    dict set arm_nets $arm [trunk_connect [dict get $arm_repeaters $arm] $lead_net]
  } else {
    dict set arm_nets $arm $lead_net
  }
}
set ::plane_branches {}
foreach item $plane_buffers {
  lassign $item arm inst iterm
  $iterm connect [trunk_connect $inst [dict get $arm_nets $arm]]
  dict set ::plane_branches [[$iterm getInst] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set hubs [dict create core_clk [trunk_connect $tap $feed_net]]
lappend ::top_clock_nets [dict get $hubs core_clk]

set ::trunk_extensions {}
source $::env(TOP_DIR)/trunk_wires.tcl

foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
  }
}

# LINK CLOCK TRUNK
# link_clk has no partition to reach and keeps a buffered line to the hub.
lassign [centre [[$block findBTerm link_clk] getBBox]] x y
dict set hubs link_clk [top_line link_clk_trunk [[$block findBTerm link_clk] getNet] \
  [expr {$x + $pin_offset}] $y $hub_x $hub_y]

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
# These are estimates, which miss the turning arm. The trunk balance at the
# end of the stage sets the arrivals on the trunk's extraction.
dict for {name pin} $::plane_branches {
  utl::info FLW 962 [format "%s clock pin at %.3f ns slow, %.3f ns fast." $name \
    [top_arrival core_clk $pin slow] [top_arrival core_clk $pin fast]]
}

# PARTITION PORT BALANCE
# A partition's own tree delays its registers by its internal latency, which
# its timing views hold in every arc. The top's registers must be late by
# about the same amount, or the paths into the partitions miss hold and those
# out of them miss setup. The register branch is padded until the hold slack
# into the partitions' inputs at the fast corner equals that from their
# outputs, which centres the top's registers in the window. The trunk takes
# no pads, so registers that are already too late are only reported.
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
  if {$shift < 0} {
    utl::warn FLW 978 [format "Top registers are %.3f ns too late for the partition ports at the fast corner." [expr {-$shift}]]
    break
  }
  set count [expr {$step > 0 ? max(1, round($shift / $step)) : 1}]
  set before [top_offset fast]
  top_register_pads core_clk $count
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

# BRANCH RULE
# Every clock net that the router draws, from the link_clk port and from the
# core_clk tap to the macros and the roots of the register trees, is routed
# at twice the minimum width and spacing, the short nets between the delay
# buffers at the start of a branch too. The core_clk trunk is drawn already.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $::top_clock_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
assign_ndr -ndr clock_trunk -net [[[$block findBTerm link_clk] getNet] getName]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, so the SDC is read again
# now that the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trunk_estimate

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
trunk_estimate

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

# TRUNK BALANCE
# The arms are balanced last, on the trunk's extraction, which the estimate
# can't do, as it sees neither the turn nor the loads along a wire. The
# extraction holds the trunk alone and replaces every estimate, so nothing
# is timed after it. An arm whose partition pins arrive early at the slow
# corner gets a dead end past its last buffer, at first from the delay per
# micron of the extraction's values, doubled for the arm buffer's and the
# partition buffer's own share (the trial measured about 1.6 times), later
# from what the last extension gave.
proc trunk_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/4_cts.trunk.spef
  write_spef -nets [lmap net $::trunk_nets {$net getName}] $spef
  read_spef $spef
}

proc arm_arrival {arm} {
  set arrival 0.0
  foreach item $::plane_buffers {
    lassign $item item_arm inst iterm
    if {$item_arm eq $arm} {
      set arrival [expr {max($arrival, [top_arrival core_clk [[$iterm getInst] getName]/core_clk slow])}]
    }
  }
  return $arrival
}

define_process_corner -ext_model_index 0 X
set gains {}
set last {}
dict for {arm net} $arm_nets {
  dict set gains $arm [expr {2 * $::env(TOP_TRUNK_RESISTANCE) * $::env(TOP_TRUNK_CAPACITANCE) * $reach / $dbu / $dbu}]
}
for {set round 0} {$round < 6} {incr round} {
  trunk_extract
  set arrivals {}
  dict for {arm net} $arm_nets {
    dict set arrivals $arm [arm_arrival $arm]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  utl::info FLW 979 "Arm arrivals at the slow corner: [dict map {arm arrival} $arrivals {format %.3f $arrival}]"
  set changed 0
  dict for {arm net} $arm_nets {
    set name [$net getName]
    set gap [expr {$latest - [dict get $arrivals $arm]}]
    if {$gap < $::env(TOP_CLOCK_TOLERANCE) / 3} {
      continue
    }
    if {$round > 0 && [dict exists $last $arm]} {
      lassign [dict get $last $arm] length arrival
      set added [expr {[dict get $::trunk_extensions $name] - $length}]
      set gain [expr {$added > 0 ? ([dict get $arrivals $arm] - $arrival) / $added : 0}]
      if {$gain > 0} {
        dict set gains $arm $gain
      }
    }
    set length [expr {[dict exists $::trunk_extensions $name] ? [dict get $::trunk_extensions $name] : 0}]
    dict set last $arm [list $length [dict get $arrivals $arm]]
    dict set ::trunk_extensions $name [expr {$length + round($gap / [dict get $gains $arm] / $site_width) * $site_width}]
    set changed 1
  }
  if {!$changed} {
    break
  }
  source $::env(TOP_DIR)/trunk_wires.tcl
}
dict for {name length} $::trunk_extensions {
  utl::info FLW 981 [format "%s runs %.1f um past its last buffer." $name [expr {double($length) / $dbu}]]
}

write_db $::env(RESULTS_DIR)/4_cts.odb
