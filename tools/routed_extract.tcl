# extraction of the routed wires that the timing reads at once, without a SPEF in between
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
