# fails: shift/1
# the middle flop of the receive chain with its scan enable tied low, as after a lost scan_en branch
set cells [chain_cells 1]
set flop [lindex $cells [expr {[llength $cells] / 2}]]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
