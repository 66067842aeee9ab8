source $::env(FLOW_SCRIPTS)/ecte_top_clock_report.tcl

# each corner reads the extracted parasitics on its own, as in the partition's report
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# the port budgets against the routed tree, as in the repair on the extracted route
set ::clock_tree_built 1
read_sdc $::env(ECTE_FLOW_SDC)
set_propagated_clock [all_clocks]

report_stage_timing "final timing, extracted parasitics, clocks propagated"
report_clock_latencies "final tree"
report_cell_shares "final cells"
puts ""
report_checks -path_delay max -scene slow -group_path_count 1 -fields {slew cap} -digits 1
report_checks -path_delay min -scene fast -group_path_count 1 -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
