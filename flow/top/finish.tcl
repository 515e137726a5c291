source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
# The final database comes from the ECO. Before it, the routed database is
# finished as well (TOP_FINISH_INPUT and TOP_FINISH_OUTPUT), since the ECO
# reads sign-off's extraction of it.
set ::clock_tree_built 1
set top_input $::env(TOP_FINISH_INPUT)
set top_output $::env(TOP_FINISH_OUTPUT)
set top_parasitics none
source $::env(TOP_DIR)/read_design.tcl
set block [ord::get_db_block]

# GRID
# A database whose grid was built before the rails were cut gets the cuts
# here.
source $::env(TOP_DIR)/cut_rails.tcl

# TRUNK NOTCHES
source $::env(TOP_DIR)/mend_tapers.tcl

# TRUNK ENDS AT THE PARTITIONS
# Only on the final database, since the ECO routes nets of the routed one
# again.
if {$top_output eq "6_final"} {
  source $::env(TOP_DIR)/narrow_pin_ends.tcl
}

# FILL
# Plain fill only. The kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)

# SUPPLY PINS
# global_connect skips cells marked do-not-touch, and the tree stage marks
# the drawn trunk's buffers so, which left their supply pins on no net. The
# mark is lifted while the pins are tied.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
check_placement

# DATABASE, DEF AND NETLIST
write_db $::env(RESULTS_DIR)/$top_output.odb
write_def $::env(RESULTS_DIR)/$top_output.def
write_verilog $::env(RESULTS_DIR)/$top_output.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/$top_output.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$top_output.spef
read_spef $::env(RESULTS_DIR)/$top_output.spef

# REPORT
set report_file $::env(REPORTS_DIR)/${top_output}_timing.rpt
set report [open $report_file w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    utl::info FLW 980 [format "Worst %s slack at the %s corner, extracted: %.3f ns." $check $corner $slack]
    puts $report [format "worst %s slack %s %.3f ns" $check $corner $slack]
  }
}
close $report
report_tns >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area
