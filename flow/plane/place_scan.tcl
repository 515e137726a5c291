# FIRST PLACEMENT
# Every pin is fixed at the floorplan, so the flow skips its placement without
# pins. This one gives the flops the positions that the chains follow.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# SCAN CHAINS
source $::env(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
