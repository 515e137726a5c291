set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {20 * $dbu}]

# Clock port behind a flop's clock pin, through buffers and inverters.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      utl::error FLW 940 "Scan flop [$inst getName] is not placed."
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# GROUPS
# Without SCAN_GROUPS every scan flop shares chains 0 to SCAN_CHAINS - 1.
# SCAN_GROUPS gives a clock port, its first chain and its number of chains for
# each clock domain, so that no chain mixes clocks.
if {[info exists ::env(SCAN_GROUPS)] && $::env(SCAN_GROUPS) ne ""} {
  set groups {}
  set by_clock {}
  foreach flop $flops {
    dict lappend by_clock [scan_clock_port [lindex $flop 0]] $flop
  }
  foreach {clock first chains} $::env(SCAN_GROUPS) {
    if {![dict exists $by_clock $clock]} {
      utl::error FLW 945 "No scan flop is clocked by $clock."
    }
    lappend groups [list [dict get $by_clock $clock] $first $chains]
    dict unset by_clock $clock
  }
  dict for {clock members} $by_clock {
    utl::error FLW 946 "[llength $members] scan flops on clock '$clock' belong to no group, for example [[lindex $members 0 0] getName]."
  }
} else {
  set groups [list [list $flops 0 $::env(SCAN_CHAINS)]]
}

# ORDER
# Each chain takes a vertical stripe of the placement, runs up the west half
# of the stripe and back down the east half, so that both of its ends lie
# near the south edge. Within a half it snakes across 20 um bands.
proc snake {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set across [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $across $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set orders {}
foreach group $groups {
  lassign $group members first chains
  set count [llength $members]
  set length [expr {($count + $chains - 1) / $chains}]

  # An overlong chain is stitched all the same, so that placement and timing
  # can go on. check_floorplan.tcl fails on it.
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::warn FLW 941 "$count scan flops in $chains chains give $length a chain, over $::env(SCAN_MAX_LENGTH)."
  }

  set by_x [lsort -integer -index 1 $members]
  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first + $index}]
    set start [expr {$index * $count / $chains}]
    set last [expr {($index + 1) * $count / $chains - 1}]
    set stripe [lrange $by_x $start $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat [snake [lrange $stripe 0 [expr {$middle - 1}]] $band_height 1] \
      [snake [lrange $stripe $middle end] $band_height 0]]

    # A chain must not end on a synchronizer's first stage.
    set end [expr {[llength $order] - 1}]
    set swap $end
    while {$swap >= 0 && [string match $::env(SCAN_NEVER_LAST) [[lindex $order $swap] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      utl::error FLW 942 "Chain $chain holds only flops that may not end a chain."
    }
    if {$swap != $end} {
      set held [lindex $order $end]
      lset order $end [lindex $order $swap]
      lset order $swap $held
    }
    lappend orders $chain $order
  }
}

# STITCH
foreach {chain order} $orders {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 943 "Scan ports of chain $chain not found."
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $in_port connect $previous
  }

  set index 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_${index}"]
      $output connect $previous
    }
    incr index
  }

  # The RTL ties the scan output low. Its tie cell goes once it drives nothing.
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }

  utl::info FLW 944 "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
}
