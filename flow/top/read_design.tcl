# LIBRARIES
# Setup is repaired at the slow corner and hold at both, so both are loaded.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(PLANE_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PLANE_FAST_LIB)] {
  read_liberty -corner fast $lib
}

# DESIGN
read_db [file join $::env(RESULTS_DIR) $top_input]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$top_parasitics eq "placement"} {
  estimate_parasitics -placement
}
read_sdc $::env(TOP_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
