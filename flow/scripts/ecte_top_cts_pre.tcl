# the tree is routed on M5, and the SRAM and partition clock pins leave their nets while it is built
source $::env(FLOW_SCRIPTS)/ecte_rail_cts_pre.tcl
