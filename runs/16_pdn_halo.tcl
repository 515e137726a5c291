# PDN WITH NARROWER HALOS
# The partition's grid built again on its tapcell database, with each SRAM's
# halo at 29 um while pdngen runs, so that the via stacks on the rails next
# to a halo edge are not dropped. Run as: TAPCELL_ODB=path OUT_ODB=path
# openroad -no_init -exit runs/16_pdn_halo.tcl (from the repository).
read_db $::env(TAPCELL_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set narrow [expr {29 * $dbu}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_destroy [$inst getHalo]
    odb::dbBox_create $inst $narrow $narrow $narrow $narrow
  }
}

source flow/plane/pdn.tcl
pdngen
write_db $::env(OUT_ODB)
