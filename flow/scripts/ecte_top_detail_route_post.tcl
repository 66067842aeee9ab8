# The router ends a call once its count of violations stops falling, and a further call goes on from the
# wires that it left. Up to three further calls are made while the report still lists violations.
proc route_violations {} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}

set calls 0
while {$calls < 3 && ([route_violations] > 0 || ![design_is_routed])} {
  puts "detailed routing left [route_violations] violations; call [expr {$calls + 2}]"
  detailed_route {*}$::all_args
  incr calls
}
puts "detailed routing: [route_violations] violations after [expr {$calls + 1}] calls"

# repair on extracted parasitics
# The tree's skew grows from the tree stage to the routed wires (87 ps at FF against 47 ps), so hold and
# setup are repaired again on the clean route, with each round routed and extracted anew, and with the
# margins that the tree stage's repair kept for sign-off's own extraction. CI's flow ends at the clean
# route and leaves this repair out (ROUTED_REPAIR = 0).
if {$::env(ROUTED_REPAIR) && [route_violations] == 0 && [design_is_routed]} {
  source $::env(FLOW_SCRIPTS)/ecte_top_clock_report.tcl
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_stage_timing "timing on the extracted route, before repair"

  repair_routed_timing -setup_margin 5 -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_time_limit 2400]

  report_stage_timing "timing on the extracted route, after repair"
  report_cell_shares "cells after repair on the extracted route"
  puts "detailed routing: [route_violations] violations after the repair on the extracted route"
}
