# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage detailed
if {[info exists ::env(PLACEMENT_STAGE)]} {
  set stage $::env(PLACEMENT_STAGE)
}
set odb_file $::env(RESULTS_DIR)/[expr {$stage eq "global" ? "3_3_place_gp.odb" : "3_place.odb"}]
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
set mode $::env(SIGNOFF_MODE)
set failures 0

# CONSTRAINTS
# The committed SDC is read afresh in the mode that SIGNOFF_MODE names.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(PLANE_SDC)} message]
set log [utl::teeStringEnd]
if {$read_error} {
  puts "FAIL $mode: the SDC stops with: $message"
  incr failures
}
foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log] {
  puts "FAIL $mode: $line"
  incr failures
}

# ENDPOINTS AND CLOCKS
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^(?:Warning|\[WARNING).*$} $log] {
  puts "FAIL $mode: $line"
  incr failures
}

if {$failures} {
  puts "check_constraints: $failures failures in mode $mode"
  exit 1
}
puts "check_constraints: mode $mode clean"
