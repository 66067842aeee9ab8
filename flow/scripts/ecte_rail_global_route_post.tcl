source $::env(FLOW_SCRIPTS)/ecte_rail_cts_report.tcl

# The trees read some 20 ps slower here than after extraction, so the root delay set after the tree
# stays as it is.
report_stage_timing "timing on global routes, after repair"
report_clock_latencies "tree on global routes"
report_cell_shares "cells after global routing"
