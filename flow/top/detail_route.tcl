source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
set ::clock_tree_built 1
set top_input 5_1_grt.odb
set top_parasitics none
source $::env(TOP_DIR)/read_design.tcl
# The guides are counted in the database. With the drawn trunk's wires in
# it, the global router's own query (grt::have_routes) finds no routes.
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  utl::error FLW 975 "5_1_grt.odb holds no global routes."
}

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# A diode that the router's wiring still needs costs one more routing pass.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 976 "The design has unrouted nets."
}
report_design_area

write_db $::env(RESULTS_DIR)/5_2_route.odb
