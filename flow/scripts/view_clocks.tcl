if {[llength $argv] != 2} {
  puts stderr "usage: tclsh flow/scripts/view_clocks.tcl HANDOFF_DIR SIGNOFF_DIR"
  puts "FAIL view_clocks usage"
  exit 2
}
lassign $argv handoff signoff

# The tolerance and its derivation are in the integration notes, Views.
set tolerance 0.060
set levels {rawenc_top rawenc_plane}
set corners {slow typ fast}
set mode func

proc stop {message} {
  puts $message
  puts "FAIL view_clocks cannot run"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    stop "$path not found"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# LIBERTY
# {pin {min seconds max seconds}} of the rising edge at each clock pin.
proc liberty_insertion {path} {
  set found {}
  set pin ""
  set type ""
  set edge ""
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      continue
    }
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      continue
    }
    if {[regexp {^(min|max)_clock_tree_path$} $type -> side] && $edge eq "rise" &&
        [regexp {values\("([^"]+)"\)} $line -> value]} {
      if {![string is double -strict $value]} {
        stop "$path: $side insertion of $pin reads '$value'"
      }
      dict set found $pin $side $value
    }
  }
  if {![dict size $found]} {
    stop "$path has no clock tree arc"
  }
  dict for {pin sides} $found {
    if {[dict size $sides] != 2} {
      stop "$path gives $pin only a [dict keys $sides] insertion"
    }
  }
  return $found
}

# SIGN-OFF
# Clock sources and register arrivals of one mode and corner.
proc signoff_arrivals {path} {
  set sources {}
  set sinks {}
  foreach line [split [read_file $path] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      clock {
        foreach source [lrange $fields 4 end] {
          dict set sources $source [lindex $fields 1]
        }
      }
      sink {
        lassign $fields -> clock pin arrival
        if {![string is double -strict $arrival]} {
          stop "$path: sink line '$line'"
        }
        dict lappend sinks $clock $arrival
      }
    }
  }
  return [list $sources $sinks]
}

# Sign-off drives each clock pin from the SDC's driving cell, and every
# clock path in its reports begins with that cell's delay at the pin. The
# first path of the setup report is launched late and that of the hold
# report early, and the mean of the two is taken off, since the views start
# at the pin.
proc pin_arrival {folder pin} {
  set delays {}
  foreach report {setup.rpt hold.rpt} {
    foreach line [split [read_file $folder/$report] \n] {
      if {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\^\s+(\S+) \(in\)$} $line -> delay time name] &&
          $name eq $pin && $delay == $time} {
        lappend delays $delay
        break
      }
    }
  }
  if {[llength $delays] != 2} {
    stop "$folder/setup.rpt or hold.rpt has no clock path launched at $pin"
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

# COMPARISON
puts [format "Clock insertion of each view (rising edge) against sign-off's register arrivals less the clock pin's driver, %s mode, ns" $mode]
puts [format "%-13s %-5s %-9s %8s %8s %8s %8s %8s %8s %8s  %s" \
  level corner pin "view min" "max" driver "reg min" "max" "diff min" "max" verdict]
set misses 0
foreach level $levels {
  foreach corner $corners {
    set folders [glob -nocomplain -type d $signoff/$level/timing/$mode/${corner}_*]
    if {[llength $folders] != 1} {
      stop "expected one folder $signoff/$level/timing/$mode/${corner}_*, found [llength $folders]"
    }
    set folder [lindex $folders 0]
    set view [liberty_insertion $handoff/$level/${level}_$corner.lib]
    lassign [signoff_arrivals $folder/sta.tsv] sources sinks
    dict for {pin sides} $view {
      if {![dict exists $sources $pin]} {
        stop "$folder/sta.tsv defines no clock at $pin"
      }
      set clock [dict get $sources $pin]
      if {![dict exists $sinks $clock]} {
        stop "$folder/sta.tsv has no register arrival of $clock"
      }
      set arrivals [dict get $sinks $clock]
      set driver [pin_arrival $folder $pin]
      set low [expr {[tcl::mathfunc::min {*}$arrivals] - $driver}]
      set high [expr {[tcl::mathfunc::max {*}$arrivals] - $driver}]
      set low_diff [expr {[dict get $sides min] - $low}]
      set high_diff [expr {[dict get $sides max] - $high}]
      set verdict ok
      if {abs($low_diff) > $tolerance || abs($high_diff) > $tolerance} {
        set verdict MISS
        incr misses
      }
      puts [format "%-13s %-5s %-9s %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f  %s" \
        $level $corner $pin [dict get $sides min] [dict get $sides max] $driver $low $high \
        $low_diff $high_diff $verdict]
    }
  }
}

puts ""
if {$misses} {
  puts [format "FAIL view_clocks %d clock pins of the views in %s differ from sign-off by more than %.3f ns" \
    $misses $handoff $tolerance]
  exit 1
}
puts [format "PASS view_clocks every clock pin of the views in %s within %.3f ns of sign-off" $handoff $tolerance]
