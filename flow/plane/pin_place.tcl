set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::plane_corridor corridor_low corridor_high
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# PORTS BY GROUP
# West to east, with core_clk at the corridor's centre.
set west_groups {px_* cfg_* core_rst_n test_mode scan_en scan_in*}
set east_groups {scan_out* bist_* st_*}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]

set west {}
foreach pattern $west_groups {
  lappend west {*}[lsearch -all -inline -glob $ports $pattern]
}
set east {}
foreach pattern $east_groups {
  lappend east {*}[lsearch -all -inline -glob $ports $pattern]
}
set order [concat $west core_clk $east]
foreach name $ports {
  if {$name ni $order} {
    utl::error FLW 930 "Port $name belongs to no pin group."
  }
}

# PITCH
# Pins take at most 80% of the corridor, at 2 to 6 sites apart.
set count [llength $order]
set pitch [expr {(($corridor_high - $corridor_low) * 8 / 10) / ($count - 1) / $site_width * $site_width}]
set pitch [expr {max(2 * $site_width, min(6 * $site_width, $pitch))}]
set span [expr {$pitch * ($count - 1)}]
if {$span > $corridor_high - $corridor_low} {
  utl::error FLW 931 "$count pins need [expr {double($span) / $dbu}] um, more than the corridor holds."
}

# PLACEMENT
# Neighbouring pins alternate between Metal2 and Metal4, with core_clk on
# Metal4. The top's clock trunk arrives on Metal4 at twice the minimum width,
# so core_clk is drawn wider than the trunk and the trunk needs no taper at
# the pin.
set centre [expr {($corridor_low + $corridor_high) / 2 / $site_width * $site_width}]
set clock_index [lsearch -exact $order core_clk]
set first [expr {$centre - $clock_index * $pitch}]
if {$first < $corridor_low || $first + $span > $corridor_high} {
  utl::error FLW 932 "Pins centred on core_clk run past the corridor."
}

set layers {Metal4 Metal2}
set index 0
foreach name $order {
  set x [expr {double($first + $index * $pitch) / $dbu}]
  set size {0.2 1.0}
  if {$name eq "core_clk"} {
    set size [list $::env(PLANE_CLOCK_PIN_WIDTH) 1.0]
  }
  place_pin -pin_name $name -layer [lindex $layers [expr {($index - $clock_index) % 2}]] -location [list $x 0.5] \
    -pin_size $size -force_to_die_boundary
  incr index
}
utl::info FLW 933 [format "Placed %d pins at a pitch of %.2f um from %.2f to %.2f um." \
  $count [expr {double($pitch) / $dbu}] [expr {double($first) / $dbu}] [expr {double($first + $span) / $dbu}]]

# PORT REGISTERS
# Flops whose D sits on an input port's net, or whose Q drives an output
# port, are fenced into the corridor along the south edge, so that every port
# is registered next to its pin. The fence is sized for half density and is
# at least ten rows tall. It admits no other cell, so the port buffers sit
# just above it.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] &&
        (([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && $pin eq "Q"))} {
      dict set registers [$inst getName] $inst
    }
  }
}
set register_area 0
dict for {name inst} $registers {
  set register_area [expr {$register_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set rows [expr {max(10, int(ceil(2 * $register_area / ($corridor_high - $corridor_low) / $row_height)))}]
set fence_top [expr {[$core yMin] + $rows * $row_height}]

set region [odb::dbRegion_create $block port_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $corridor_low [$core yMin] $corridor_high $fence_top
set group [odb::dbGroup_create $region port_registers]
dict for {name inst} $registers {
  $group addInst $inst
}
utl::info FLW 934 [format "%d port registers fenced into the corridor up to %.2f um." \
  [dict size $registers] [expr {double($fence_top) / $dbu}]]
