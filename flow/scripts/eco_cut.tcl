# ECO PROCEDURES SHARED BY BOTH LEVELS
# Pins near their slew or capacitance limit, places for new buffers, and the
# cutting of a long net with buffers, read by the top's ECO (through
# flow/top/eco_procs.tcl) and by the partition's.

# LIMITS
# Pins at or over the given fraction of their slew or capacitance limit at
# the slow corner, as {pin limit value check}. The report lists the worst
# pins first, so it is read until the first pin under the fraction.
proc eco_violators {check fraction} {
  sta::redirect_string_begin
  report_check_types -max_$check -scenes slow -max_count 5000 -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set parsed 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max $check" || [regexp {^(Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      incr parsed
      if {$value >= $fraction * $limit} {
        lappend found [list $pin $limit $value $check]
      }
      continue
    }
    utl::error FLW 988 "Report line of max $check not understood: $line"
  }
  if {!$parsed} {
    utl::error FLW 979 "The max $check report lists no pin."
  }
  return $found
}

# PLACES FOR NEW BUFFERS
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
# The rows and macros are read once, after the database.
proc eco_place_setup {} {
  global eco_rows eco_macros
  set block [ord::get_db_block]
  set eco_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend eco_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set eco_macros {}
  set halo [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend eco_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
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
# x and then along y, or the other way round. The fraction itself is tried
# first, then every twentieth of the way from the nearest on, each also up
# to 20 um to the side of the path.
proc eco_path_place {from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set fractions [list [list 0.0 $fraction]]
  for {set k 1} {$k <= 19} {incr k} {
    set f [expr {$k * 0.05}]
    lappend fractions [list [expr {abs($f - $fraction)}] $f]
  }
  foreach item [lsort -real -index 0 $fractions] {
    set d [expr {[lindex $item 1] * $length}]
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
      foreach {ox oy} {0 0 10 0 -10 0 0 10 0 -10 20 0 -20 0 0 20 0 -20} {
        if {[eco_place_ok [expr {$x + $ox}] [expr {$y + $oy}]]} {
          return [list [expr {$x + $ox}] [expr {$y + $oy}]]
        }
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


# SLEW AND CAPACITANCE
# Long nets in crowded channels (the top's spine, the partition's SRAM
# pins) are routed well beyond their Steiner length, so their slew shows only
# in the extraction, and repair_design,
# which judges a net by its Steiner tree, leaves them. Each net with a pin
# near its slew or capacitance limit at the slow corner is cut here instead:
# a buffer beside the pin where the pin's own limit is below 1 ns (the SRAMs'
# inputs), else buffers spaced evenly between the driver and the loads, as
# many as the square law of a wire's delay asks for to reach
# the target fraction of the limit, with buffers of the given cell.
proc eco_cut_nets {violators pass target buffer_cell} {
  set slew_nets {}
  set macro_pins {}
  foreach violator $violators {
    lassign $violator pin_name limit slew check
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports $pin_name]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$check eq "slew" && $limit < 1.0} {
      dict lappend macro_pins $net $pin_name
    }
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
    set pin [get_pins -quiet $pin_name]
    if {$check eq "slew" && $limit < 1.0 && $pin ne "" && [get_property $pin direction] eq "input"} {
      # Beside the pin, outside its macro's edge. The buffer also takes the
      # macro's other pins on the net that are near their limit (an SRAM's
      # REN and MEN share a net), or they keep the weak driver and its load.
      set place [eco_macro_pin_place $pin]
      set macro [get_full_name [get_cells -of_objects $pin]]
      set near {}
      foreach name [dict get $macro_pins $net_name] {
        set other [get_pins -quiet $name]
        if {$other ne "" && [get_property $other direction] eq "input" &&
            [get_full_name [get_cells -of_objects $other]] eq $macro} {
          lappend near $other
        }
      }
      set plan [list [list $place $near]]
      set count 1
    } else {
      # A wire's slew grows with the square of its length, its capacitance
      # in proportion.
      set ratio [expr {$slew / ($target * $limit)}]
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
    set index 0
    foreach step $plan {
      lassign $step place pins
      if {![llength $place]} {
        utl::warn FLW 987 "No place for a slew buffer on $net_name, left as it is."
        break
      }
      set name eco_slew_${pass}_${slew_count}_$index
      if {![llength $pins]} {
        # The next buffer towards the driver takes the input of the last one.
        set pins [list $previous_input]
      }
      insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins \
        -location $place -buffer_name $name -net_name ${name}_net
      set buffer [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      set previous_input [get_pins [[[$buffer getInst] findITerm A] getName]]
      incr index
    }
    utl::info FLW 986 [format "%s: %s %.3f against %.3f at %s, %d buffers, %d loads moved." \
      $net_name $check $slew $limit $pin_name $count [llength [lindex $plan 0 1]]]
    incr slew_count
  }
}
