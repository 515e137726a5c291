# Slew at the drawn core_clk trunk after the clock tree stage: every load pin
# of every net from the core_clk port to the partition clock pins, at the
# slow corner, on the stage's own extraction of the trunk (4_cts.trunk.spef)
# and the placement estimate elsewhere. Run in the top's flow environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/top/config.mk \
#     WORK_HOME=$PWD/build/top run RUN_SCRIPT=$PWD/runs/21_trunk_slew.tcl
# It stops where a trunk net has no load or the SPEF is missing, and counts
# the pins over the SDC's clock slew limit. It is an estimate for the tree
# stage, not a check: the stage's extraction sees no neighbouring wires, and
# sign-off's own extraction of the routed top reads higher slews.
source $::env(SCRIPTS_DIR)/util.tcl
set ::clock_tree_built 1
set top_input 4_cts.odb
set top_parasitics placement
source $::env(TOP_DIR)/read_design.tcl
set spef $::env(RESULTS_DIR)/4_cts.trunk.spef
if {![file exists $spef]} {
  error "no trunk extraction $spef"
}
read_spef $spef
if {![info exists ::clock_slew_limit]} {
  error "the SDC sets no clock_slew_limit"
}
set block [ord::get_db_block]
set nets [list [[$block findBTerm core_clk] getNet]]
foreach net [$block getNets] {
  if {[string match clock_trunk_core_clk_* [$net getName]] || [string match clock_trunk_u_plane*_clock [$net getName]]} {
    lappend nets $net
  }
}
set over 0
set worst 0.0
foreach net $nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [expr {[get_property [get_pins $name] slew_max] * 1.0}]
    set worst [expr {max($worst, $slew)}]
    puts [format "trunk_slew %-40s %-45s %.4f" [$net getName] $name $slew]
    if {$slew > $::clock_slew_limit} {
      incr over
    }
    incr loads
  }
  if {$loads == 0} {
    error "trunk net [$net getName] has no load"
  }
}
puts [format "trunk_slew_summary nets %d worst %.4f ns limit %.3f ns over %d" [llength $nets] $worst $::clock_slew_limit $over]
