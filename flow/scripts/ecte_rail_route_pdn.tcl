source $::env(FLOW_SCRIPTS)/ecte_rail_spine_band.tcl

# the pin channels are open to signal wires again
foreach obstruction $::pin_channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}
