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
read_spef $spef

# VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(VIEWS_DIR)/${design}_$corner.lib
