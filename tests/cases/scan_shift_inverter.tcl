# passes: shift/1
# an inverter put between two flops of the receive chain, so the chain inverts what it shifts
set cells [chain_cells 1]
set flop [lindex $cells 400]
set scan_input [[lindex $cells 401] findITerm SI]
set net [$scan_input getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] case_scan_inverter]
set inverted [odb::dbNet_create $block case_scan_inverted]
$scan_input disconnect
$scan_input connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
