set design $::env(FLAT_DESIGN)
set partitions $::env(FLAT_PARTITIONS)
set here $::env(FLAT_HERE)

# LIBRARIES
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $design

# PARASITICS
# Each partition copy reads the partition's own extraction under its
# instance name.
read_spef $::env(FLAT_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
# The SDC measures its port budgets from the built tree, as in sign-off.
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set facts [open $here/facts.tsv w]
proc fact {args} {
  puts $::facts [join $args \t]
}
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# ANNOTATION
# Drivers without loads (clock tree dummy loads, unread inputs) have no
# parasitics and are not counted.
sta::redirect_file_begin $here/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set handle [open $here/annotation.rpt]
set lines [split [read $handle] \n]
close $handle
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
  error "no unannotated driver count in $here/annotation.rpt"
}
set loaded 0
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver] && [llength [get_ports -quiet $name]]} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if {![llength $driver]} {
    error "unannotated driver $name not found"
  }
  set vertex [lindex [$driver vertices] end]
  set edges [$vertex out_edge_iterator]
  set loads [$edges has_next]
  $edges finish
  if {$loads} {
    fact unannotated $name
    incr loaded
  }
}
fact annotation unannotated $unannotated loaded $loaded

# SLACK
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  fact slack $check [format %.4f $worst] [format %.4f $total] $violations
  sta::redirect_file_begin $here/$check.rpt
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3
  sta::redirect_file_end
}

# CLOCK ARRIVALS
# A register's arrival is the mean of the early and late latency of its
# active clock edge, with the derates applied. Clock gates are left out.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

proc latency {vertex edge side} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if {[dict exists $found $clock]} {
      set time [tcl::mathfunc::$side $time [dict get $found $clock]]
    }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

# arrival($pin_name) is a dict of clock to seconds.
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set sram([get_full_name $pin]) [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]
  set early [latency $vertex $edge min]
  set late [latency $vertex $edge max]
  dict for {clock time} $late {
    if {[dict exists $early $clock]} {
      dict set arrival([get_full_name $pin]) $clock [expr {($time + [dict get $early $clock]) / 2}]
    }
  }
}
if {![array size arrival]} {
  error "no register has a propagated clock arrival"
}

proc group_of {name} {
  foreach instance $::partitions {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

proc summary {label names} {
  set times {}
  foreach name $names {
    if {![info exists ::arrival($name)]} {
      continue
    }
    dict for {clock time} $::arrival($name) {
      dict lappend times $clock $time
    }
  }
  dict for {clock values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    fact arrival $label $clock [llength $values] [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]
  }
}

# SRAM clock pins lead the registers on purpose, so they count apart.
set members {}
foreach name [array names arrival] {
  set group [group_of $name]
  if {$sram($name)} {
    append group :sram
  }
  dict lappend members $group $name
}
summary all [array names arrival]
dict for {group names} $members {
  summary $group $names
}

# PARTITION BOUNDARIES
# The worst path to each endpoint through a partition's pins gives the
# registers that exchange data across its edge, on both sides, the clock
# skew between them and the boundary's worst slack. The reset reaches every
# register, so recovery and removal paths count apart and add no registers.
proc clock_pin {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set instance [$pin instance]
  if {$instance eq "NULL"} {
    return ""
  }
  foreach candidate [get_pins -of_objects $instance] {
    if {[info exists ::arrival([get_full_name $candidate])]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

foreach instance $partitions {
  set through [get_pins $instance/*]
  if {![llength $through]} {
    error "$instance has no pins"
  }
  set inner {}
  set outer {}
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $through -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set worst [dict create data "" reset ""]
    set counts [dict create data 0 reset 0]
    set skew 0.0
    foreach end $ends {
      set role [$end check_role]
      set kind [expr {$role in {recovery removal} ? "reset" : "data"}]
      set slack [get_property $end slack]
      if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
      dict incr counts $kind
      if {$kind eq "reset"} {
        continue
      }
      set skew [expr {max($skew, abs([$end clk_skew]))}]
      foreach pin [list [clock_pin [get_property $end startpoint]] [clock_pin [get_property $end endpoint]]] {
        if {$pin eq ""} {
          continue
        }
        if {[group_of $pin] eq $instance} {
          dict set inner $pin 1
        } else {
          dict set outer $pin 1
        }
      }
    }
    if {[dict get $worst data] eq ""} {
      error "no $check data path passes the pins of $instance"
    }
    foreach kind {data reset} {
      if {[dict get $worst $kind] ne ""} {
        fact boundary $instance $check $kind [format %.4f [dict get $worst $kind]] [dict get $counts $kind]
      }
    }
    fact skew $instance $check [ns $skew]
  }
  summary $instance:inside [dict keys $inner]
  summary $instance:outside [dict keys $outer]
  summary $instance:both [concat [dict keys $inner] [dict keys $outer]]
}

# CLOCK SLEW
# Every pin of the clock network, breadth first from the clock ports through
# buffers, inverters, gates and muxes, into the partitions, down to register,
# latch and macro clock pins. Each pin's worst slew is held to the SDC's
# clock-path limit.
if {![info exists ::clock_slew_limit]} {
  error "the SDC sets no clock_slew_limit"
}
proc clock_network_pins {} {
  set seen {}
  set pins {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pins $source
      lappend queue [get_nets [get_full_name $source]]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        set inside [get_nets -quiet [get_full_name $pin]]
        if {$inside eq "" || $inside eq "NULL"} {
          error "no net inside [get_full_name $pin]"
        }
        lappend queue $inside
        continue
      }
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -of_objects $cell]
      if {[get_property $pin is_register_clock] || [get_property $library_cell is_memory]} {
        continue
      }
      foreach output [get_pins -of_objects $cell] {
        if {[get_property $output direction] ne "output"} {
          continue
        }
        lappend pins $output
        # Dummy loads of the tree drive no net.
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $pins
}

fact clock_slew_limit [format %.4f $::clock_slew_limit]
set slews {}
foreach pin [clock_network_pins] {
  set name [get_full_name $pin]
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  dict lappend slews [group_of $name] [list $slew $name]
  if {$slew > $::clock_slew_limit} {
    fact clock_slew_over [group_of $name] $name [format %.4f $slew]
  }
}
dict for {group items} $slews {
  set items [lsort -real -decreasing -index 0 $items]
  set over 0
  foreach item $items {
    if {[lindex $item 0] > $::clock_slew_limit} {
      incr over
    }
  }
  fact clock_slew $group [llength $items] [format %.4f [lindex $items 0 0]] [lindex $items 0 1] $over
}

close $facts
puts "FLAT SESSION DONE"
