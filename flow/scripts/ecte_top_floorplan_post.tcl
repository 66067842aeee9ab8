source $::env(FLOW_SCRIPTS)/sram_mask_ties.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
