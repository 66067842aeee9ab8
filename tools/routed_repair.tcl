# repair on the extracted route, sourced by the top's detailed routing hook once the route is clean
source $::env(FLOW_SCRIPTS)/ecte_top_clock_report.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage_timing "timing on the extracted route, before repair"

repair_routed_timing -setup_margin 5 -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_time_limit 2400]

report_stage_timing "timing on the extracted route, after repair"
report_cell_shares "cells after repair on the extracted route"
