# A session of its own extracts the ECO's result, since extraction rewrites
# every wire of the session's database in its own ordered form, which loses
# the router's minimum-area patches and which the router can't read again.
source $::env(TOP_DIR)/eco_procs.tcl

# DESIGN
set ::clock_tree_built 1
set top_input $::env(ECO_CHECK_ODB)
set top_parasitics none
source $::env(TOP_DIR)/read_design.tcl

# EXTRACTION
# Each corner's copy takes the capacitance scale of sign-off's own SPEF of
# that corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(ECO_CHECK_OUT).spef
write_spef $nominal
set spef_files {}
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set unit [exec grep -m1 {^\*C_UNIT} $::env(ECO_PARASITICS)/$name.spef]
  set copy $::env(ECO_CHECK_OUT).$corner.spef
  set input [open $nominal]
  set output [open $copy w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT*} $line]} {
      set line $unit
    }
    puts $output $line
  }
  close $input
  close $output
  dict set spef_files $corner $copy
}

# PARASITICS
set open_nets [eco_read_parasitics $spef_files]

# FINDINGS
set fraction $::env(TOP_ECO_LIMIT_FRACTION)
set violators [concat [eco_violators slew $fraction] [eco_violators capacitance $fraction]]
set clock_nets [eco_clock_slew_nets $::env(TOP_ECO_CLOCK_SLEW)]
eco_report $::env(ECO_CHECK_REPORT) $::env(ECO_CHECK_TITLE)
utl::info FLW 978 "[llength $open_nets] open nets, [llength $violators] pins near their limits, [llength $clock_nets] clock nets over the slew target."
file delete $nominal
