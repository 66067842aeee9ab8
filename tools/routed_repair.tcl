report_stage_timing "timing on the extracted route, before repair"

set repair_args [list -setup_margin 5 -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 5] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_time_limit 2400]]
repair_routed_timing {*}$repair_args
report_stage_timing "timing on the extracted route, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# pins left over the limits
# The repair also cures nets at the partitions' edges against neighbours' switching, which no limit asks
# for, and counts those pins with the limit misses, so a round that mends the last slew misses can be
# undone. A second call without those cures mends what is left. It makes no hold repair, because without
# the cures its hold repair buffers thousands of ends that meet hold already.
set_signoff_parts -noise_cures 0
repair_routed_timing {*}$repair_args -skip_hold
report_stage_timing "timing on the extracted route, after the repair of the limits"
report_cell_shares "cells after repair on the extracted route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
