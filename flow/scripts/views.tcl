# ONE CORNER
# Each Liberty view is written in a session that holds its own corner alone.
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which hides hold misses at the level above.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views.tcl: CORNERS must name one corner, not '$corner'."
}
set design $::env(VIEWS_DESIGN)
set libraries $::env([string toupper $corner]_LIB_FILES)
if {[info exists ::env(VIEWS_BLOCK_LIBS)]} {
  lappend libraries {*}[string map [list CORNER $corner] $::env(VIEWS_BLOCK_LIBS)]
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The copy of the SDC has no set_driving_cell, because write_timing_model
# would count the clock port's driver into every arc. Implement mode keeps
# scan_en and test_mode free, so the view holds the functional and the scan
# arcs alike.
set ::env(SIGNOFF_MODE) implement
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# The kit's extraction rules are nominal. The slow view takes 12% more and
# the fast view 12% less capacitance, as sign-off's max and min RC corners do.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
set spef $::env(VIEWS_DIR)/${design}_$corner.spef
write_spef $spef

# The netlist is flat, but the tree builder names its buffers and nets after
# hierarchical nets, slashes included (clknet_0_u_coder/stream_clk). With /
# as the divider the timer reads such a name as a path and leaves the net
# without parasitics, so the SPEF gets | as its divider, as in sign-off's
# own extraction.
exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $spef
if {[catch {exec grep -m1 -x {\*DIVIDER |} $spef}]} {
  error "views.tcl: no divider line to replace in $spef."
}
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /

# Drivers without a load (tie cells, unused outputs) have no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  set edges [[lindex [$driver vertices] end] out_edge_iterator]
  if {[$edges has_next]} {
    lappend unannotated $name
  }
  $edges finish
}
if {[llength $unannotated]} {
  error "views.tcl: [llength $unannotated] loaded drivers have no parasitics from $spef, [lindex $unannotated 0] first."
}

# MODEL
set model $::env(VIEWS_DIR)/${design}_$corner.model
write_timing_model -library_name ${design}_$corner -cell_name $design $model
set handle [open $model]
set lines [split [read $handle] \n]
close $handle
file delete $model

# Each scalar value of a check or clock tree arc, as line, pin, related pin,
# timing type, edge and value.
set arc_types {setup_rising setup_falling hold_rising hold_falling min_clock_tree_path max_clock_tree_path}
set arcs {}
set line_number 0
set pin ""
set related ""
set type ""
set edge ""
foreach line $lines {
  incr line_number
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    continue
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  if {[regexp {^\s*(?:cell_)?(rise|fall)(?:_constraint)?\((\w+)\)} $line -> edge table]} {
    if {$type in $arc_types && $table ne "scalar"} {
      error "views.tcl: the $type arc of $pin has a $table table."
    }
    continue
  }
  if {$type in $arc_types && [regexp {values\("([^"]+)"\)} $line -> value]} {
    lappend arcs [list [expr {$line_number - 1}] $pin $related $type $edge $value]
  }
}

# CHECK ARCS
# write_timing_model takes the SDC's derates out while it times the model,
# and the level above derates cell and net delays but not checks, so a
# check arc would carry none of this level's OCV (0.29 ns on the partition's
# reset recovery at the slow corner). Each check arc is timed again from its
# pin with the derates in, as the worst over the registers that it reaches
# of arrival - clock latency + setup, or clock latency - arrival + hold.
# Paths to output ports are the model's combinational arcs, not checks.
#
# The model's check arcs are scalars taken at an ideal edge. The partition's
# reset pin drives a large net from a small input buffer, and the top's
# 0.57 ns edge there costs 0.22 ns of recovery at the slow corner, so every
# check arc becomes a table over the pin's transition up to the SDC's data
# limit.
set transitions {0.0 0.2 0.4 0.7 1.0}
proc check_arc {port clock capture edge check {transition 0.0}} {
  set side [dict get {setup max hold min} $check]
  set roles [dict get {setup {setup recovery} hold {hold removal}} $check]
  set clock_edge [dict get {rising {} falling -clock_fall} $capture]
  set_input_delay 0 -clock $clock {*}$clock_edge [get_ports $port]
  set_input_transition $transition [get_ports $port]
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end check_role] ni $roles || [[$end pin] is_top_level_port] || [$end target_clk] eq "NULL" ||
        [get_name [$end target_clk]] ne $clock} {
      continue
    }
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set value [expr {$check eq "setup" ? $arrival - $latency : $latency - $arrival}]
    set value [expr {($value + [$end margin]) * 1e9}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  set_input_transition 0.0 [get_ports $port]
  if {$worst eq ""} {
    error "views.tcl: no $check check from the $edge of $port against $clock."
  }
  return $worst
}

set values {}
foreach arc $arcs {
  lassign $arc line_index pin clock type edge
  if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check capture]} {
    dict set values $line_index [lmap transition $transitions {
      check_arc $pin $clock $capture $edge $check $transition
    }]
  }
}

# CLOCK INSERTION
# The model takes its clock tree arcs from the sink with the latest arrival
# counted through a partition's own tree, but writes the delay to that
# partition's clock pin alone, and the earliest sink is an SRAM clock pin,
# which leads the registers on purpose. Each clock pin gets instead the
# earliest and latest arrival at this level's own registers, each the mean
# of its early and late latency, as sign-off counts them. Clock gates and
# hard macros are no registers here.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set outputs [$vertex out_edge_iterator]
    set register 0
    while {[$outputs has_next]} {
      set output [$outputs next]
      if {[$output role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set register [expr {![sta::is_clock [$output to_pin]]}]
      }
    }
    $outputs finish
    if {!$register} {
      continue
    }
    foreach edge {rise fall} {
      set times {}
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
            continue
          }
          if {$mark ne [dict get {rise ^ fall v} $edge]} {
            continue
          }
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          dict lappend times $clock $time
        }
        $paths finish
      }
      dict for {clock found} $times {
        set mean [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2 * 1e9}]
        dict lappend arrivals [list $clock $edge] $mean
      }
    }
  }
  return $arrivals
}

set arrivals [register_arrivals]
foreach arc $arcs {
  lassign $arc line_index pin related type edge
  if {![regexp {^(min|max)_clock_tree_path$} $type -> side]} {
    continue
  }
  set clocks {}
  foreach clock [all_clocks] {
    if {$pin in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      lappend clocks [get_name $clock]
    }
  }
  set key [list [lindex $clocks 0] $edge]
  if {[llength $clocks] != 1 || ![dict exists $arrivals $key]} {
    error "views.tcl: no register arrivals for the $edge edge at clock pin $pin."
  }
  set times [dict get $arrivals $key]
  dict set values $line_index [tcl::mathfunc::$side {*}$times]
  puts [format "views.tcl: %s %s %s %.4f ns over %d registers" $pin $edge $type \
    [dict get $values $line_index] [llength $times]]
}

# SAME TIMING WITHOUT DERATES
# Without the derates each check arc must come out as the model wrote it,
# or the sums above do not describe the model's arcs.
unset_timing_derate
set differ {}
foreach arc $arcs {
  lassign $arc line_index pin clock type edge value
  if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check capture]} {
    set nominal [check_arc $pin $clock $capture $edge $check]
    if {abs($nominal - $value) > 0.002} {
      lappend differ [format "%s %s of %s against %s (model %.5f ns, here %.5f ns)" \
        $edge $type $pin $clock $value $nominal]
    }
  }
}
if {[llength $differ]} {
  error "views.tcl: [llength $differ] check arcs differ from the model: [join [lrange $differ 0 4] {; }]"
}

# VIEW
dict for {line_index value} $values {
  set line [lindex $lines $line_index]
  set numbers [join [lmap number $value {format %.5f $number}] {, }]
  regsub {values\("[^"]+"\)} $line "values(\"$numbers\")" line
  lset lines $line_index $line
  if {[llength $value] > 1} {
    set header [lindex $lines $line_index-1]
    if {![regsub {_constraint\(scalar\)} $header {_constraint(check_transition)} header]} {
      error "views.tcl: no check table above line [expr {$line_index + 1}] of the model."
    }
    lset lines $line_index-1 $header
  }
}
set template [lsearch -regexp $lines {^\s*lu_table_template\(}]
if {$template < 0} {
  error "views.tcl: the model has no table template."
}
set lines [linsert $lines $template \
  "  lu_table_template(check_transition) \{" \
  "    variable_1 : constrained_pin_transition;" \
  "    index_1(\"[join [lmap transition $transitions {format %.5f $transition}] {, }]\");" \
  "  \}"]
set handle [open $::env(VIEWS_DIR)/${design}_$corner.lib w]
puts -nonewline $handle [join $lines \n]
close $handle
