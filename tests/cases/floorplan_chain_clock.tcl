# fails: chain/0
# the first flop of the core chain clocked from the receive rail clock
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set clock [[$iterm getInst] findITerm CLK]
    $clock disconnect
    $clock connect [[$block findBTerm rail_rx_clk] getNet]
    break
  }
}
