# the pinned pipeline registers move again in legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
