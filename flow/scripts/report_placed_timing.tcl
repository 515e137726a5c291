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
read_sdc $::env(PLANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLACK AT THE SLOW CORNER
# The floorplan holds while placed setup slack, with scan flops, OCV and
# uncertainty in, is no worse than PLACED_SLACK_LIMIT.
set limit $::env(PLACED_SLACK_LIMIT)
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts "mode $::env(SIGNOFF_MODE), [file tail $odb_file]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3

if {$worst < $limit} {
  puts [format "report_placed_timing: worst setup slack %.3f ns is under %.3f ns" $worst $limit]
  exit 1
}
puts [format "report_placed_timing: worst setup slack %.3f ns, total %.3f ns, limit %.3f ns" $worst $total $limit]
