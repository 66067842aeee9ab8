source $::env(FLOW_SCRIPTS)/ecte_top_clock_report.tcl

report_stage_timing "timing on global routes, after repair"
report_clock_latencies "tree on global routes"
report_cell_shares "cells after global routing"
