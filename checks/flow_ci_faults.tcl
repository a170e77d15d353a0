read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

set macro [$block findInst u_metadata.u_meta_ram.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 2 * [$block getDbUnitsPerMicron]}]

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(CHECK_DB)
