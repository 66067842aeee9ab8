# fails: shift/0
# the core chain's 501st flop bypassed, so the chain is one stage shorter than its list and inverts
set cells [chain_cells 0]
set skipped [[lindex $cells 500] findITerm SI]
set into [$skipped getNet]
$skipped disconnect
set next [[lindex $cells 501] findITerm SI]
$next disconnect
$next connect $into
