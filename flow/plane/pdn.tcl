# GLOBAL CONNECTIONS
# The SRAM array supply (VDDARRAY!) is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# HALOS DURING PDNGEN
# pdngen drops every via stack whose TopVia1 would reach into a macro halo,
# and the rails just outside a halo edge then lost all of theirs, up to 712 um
# of rail on one. The halos are set 1 um narrower while the grid is built and
# back to their width after it (pdn_halo.tcl). The rows are already cut at the
# full halo, so no rail or cell moves.
proc set_macro_halos {width} {
  set block [ord::get_db_block]
  set halo [expr {round($width * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      odb::dbBox_destroy [$inst getHalo]
      odb::dbBox_create $inst $halo $halo $halo $halo
    }
  }
}
set_macro_halos $::env(PLANE_PDN_HALO)

# CORE GRID
# Metal1 rails under the rows, joined by via stacks to TopMetal1 straps that
# cover the whole partition and are its supply pins. Metal2 to Metal5 carry
# no supply in the logic band.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch $::env(PLANE_STRAP_PITCH) -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4. Metal5 straps across each macro
# pick them up and join the TopMetal1 straps above. A 20 um pitch puts two
# VDD straps over the band near the pin edge where VDD! alone is drawn.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
