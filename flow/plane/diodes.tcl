# SRAM ANTENNAS
# The SRAM views state only part of their own Metal2, so a route that
# check_antennas passes can still break the rule in the GDS. Each SRAM input
# and each gate that an SRAM output drives gets a diode before routing.
source $::env(FLOW_SCRIPTS_DIR)/block_diodes.tcl
set diode_count [block_diodes $::env(DIODE_CELL) $::env(DIODE_OFFSET) sram_antenna]
utl::info FLW 972 "$diode_count antenna diodes beside the SRAM input pins and the gates they drive."

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
