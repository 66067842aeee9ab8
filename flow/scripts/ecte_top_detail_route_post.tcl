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
  source $::env(ROUTED_REPAIR_TCL)
  puts "detailed routing: [route_violations] violations after the repair on the extracted route"
}
