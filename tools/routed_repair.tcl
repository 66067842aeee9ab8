report_stage_timing "timing on the extracted route, before repair"

# Cures against neighbours' switching at the partitions' pins are left out here, since no limit asks for
# them: they counted over 2,000 pins among the limit misses of each round, so rounds that mended the slew
# misses were undone, and 8 pins over the slew limit at SS were left.
set_signoff_parts -noise_cures 0

repair_routed_timing -setup_margin 5 -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 5] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_time_limit 2400]

report_stage_timing "timing on the extracted route, after repair"
report_cell_shares "cells after repair on the extracted route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
