# fails: shift/2
# the transmit chain cut open at the scan input of its hundredth flop
set cells [chain_cells 2]
[[lindex $cells 99] findITerm SI] disconnect
