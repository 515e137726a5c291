# The constraints of one mode, written out with every Tcl loop and query of
# the source SDC resolved.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(PLANE_SLOW_LIB)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(TOP_VIEWS_DIR)/rawenc_top_$::env(SIGNOFF_MODE).sdc
