# clock tree: top registers alone, then the roots padded to the insertion targets, each partition's core
# clock pin hung on the tree ahead of the registers by the partition's own tree, one buffer for each rail
# clock, and the SRAM clock pins hung back with a lead; then setup and hold repair against the built tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/ecte_top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/ecte_top_cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export CORE_CLOCK_LATENCY = 650
export CFG_CLOCK_LATENCY = 765
# the partition's own mean register latency of each clock and corner, from its final report
export PARTITION_CLOCK_LATENCY = $(shell awk 'NF == 7 && ($$2 == "slow" || $$2 == "fast") && $$3 ~ /^[0-9]+$$/ \
  {print $$1 "/" $$2, $$5}' $(ABSTRACT_DIR)/../../final_report.txt)
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export ECTE_FLOW_SDC = $(abspath $(FLOW_SCRIPTS)/../../constraints/ecte_top.flow.sdc)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/ecte_top_global_route_post.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final report on the extracted layout, each corner with its own parasitics
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/ecte_top_final_report.tcl
