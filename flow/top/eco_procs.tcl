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
