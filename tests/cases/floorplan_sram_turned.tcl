# fails: orientation
# one SRAM of a face-to-face pair turned round, so that its pins face away from its partner
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    break
  }
}
