BUILD ?= build
LEVELS = ecte_rail ecte_top

COMMON_RTL = rtl/common/ecte_pkg.sv $(filter-out rtl/common/ecte_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RAIL_RTL ?= $(sort $(wildcard rtl/rail/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))

# partition
ecte_rail_RTL = $(COMMON_RTL) $(RAIL_RTL)
ecte_rail_SDC ?= constraints/ecte_rail.func.sdc
ecte_rail_SRAMS = fakeregfile_128x64 fakeregfile_64x64
ecte_rail_SYNTH_VT = LVT
ecte_rail_PNR_VT = LVT
ecte_rail_FLOORPLAN_SCRIPTS = flow/scripts/ecte_rail_floorplan.tcl flow/scripts/ecte_rail_pins.tcl \
  flow/scripts/ecte_rail_macros.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_cells.tcl flow/scripts/pin_rows.tcl
ecte_rail_PDN_SCRIPTS = flow/scripts/ecte_rail_pdn.tcl flow/scripts/ecte_rail_spine_band.tcl
ecte_rail_PLACE_SCRIPTS = flow/scripts/scan_stitch.tcl
ecte_rail_PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

# top, with the partitions as placed blocks
ecte_top_RTL = $(COMMON_RTL) $(RAIL_RTL) $(TOP_RTL)
ecte_top_SDC ?= constraints/ecte_top.func.sdc
ecte_top_SRAMS = fakeregfile_128x64 fakeram7_256x32
ecte_top_BLACKBOXES = ecte_rail
ecte_top_BLOCKS = ecte_rail
ecte_top_SYNTH_VT = LVT
ecte_top_PNR_VT = LVT SLVT
ecte_top_FLOORPLAN_SCRIPTS = flow/scripts/ecte_top_floorplan.tcl flow/scripts/ecte_top_pins.tcl \
  flow/scripts/ecte_top_macros.tcl flow/scripts/ecte_top_route_macros.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/scan_cells.tcl flow/scripts/pin_rows.tcl flow/scripts/ecte_top_rc.tcl \
  flow/scripts/ecte_top_floorplan_post.tcl flow/scripts/sram_mask_ties.tcl
ecte_top_PDN_SCRIPTS = flow/scripts/ecte_top_pdn.tcl
ecte_top_PLACE_SCRIPTS = flow/scripts/pipeline_spread.tcl flow/scripts/ecte_top_clusters.tcl flow/scripts/ecte_top_global_place.tcl \
  flow/scripts/scan_stitch.tcl
ecte_top_PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
  $(ASAP7_DIR)/lef/fakeram7_256x32.lef

BLOCKS = ecte_rail

# partition through the clock tree, routing, fill and GDS
ROUTED_LEVELS = ecte_rail ecte_top
ecte_rail_CTS_SCRIPTS = flow/scripts/ecte_rail_cts_pre.tcl flow/scripts/ecte_rail_cts_post.tcl \
  flow/scripts/ecte_rail_cts_report.tcl constraints/ecte_rail.flow.sdc $(ecte_rail_SDC)
ecte_rail_GRT_SCRIPTS = flow/scripts/ecte_rail_global_route_post.tcl flow/scripts/ecte_rail_cts_report.tcl
ecte_rail_FINAL_SCRIPTS = flow/scripts/ecte_rail_final_report.tcl flow/scripts/ecte_rail_cts_report.tcl
ecte_top_CTS_SCRIPTS = flow/ecte_top/route.mk flow/scripts/ecte_top_cts_pre.tcl flow/scripts/ecte_rail_cts_pre.tcl \
  flow/scripts/ecte_top_cts_post.tcl flow/scripts/ecte_top_clock_report.tcl flow/scripts/ecte_rail_cts_report.tcl constraints/ecte_top.flow.sdc $(ecte_top_SDC)
# Repair after global routing is left out at the top: it buffered 161,935 nets over the partitions
# against their neighbours' switching, which no limit asks for, and the routes then overflowed. The
# clock tree stage's repair closes setup and hold, and the final report judges the routed result.
# Detailed routing goes on in further calls from the wires of the last while violations remain.
# Repair on the extracted route follows a clean detailed route; CI leaves it out (ROUTED_REPAIR=0).
ROUTED_REPAIR ?= 1
ecte_top_GRT_ARGS = SKIP_INCREMENTAL_REPAIR=1 POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/ecte_top_detail_route_post.tcl \
  ROUTED_REPAIR=$(ROUTED_REPAIR)
ecte_top_GRT_SCRIPTS = flow/scripts/ecte_top_global_route_post.tcl flow/scripts/ecte_top_detail_route_post.tcl flow/scripts/ecte_top_clock_report.tcl flow/scripts/ecte_rail_cts_report.tcl \
  flow/scripts/ecte_top_hold_branches.tcl tools/routed_extract.tcl tools/routed_repair.tcl
ecte_top_FINAL_SCRIPTS = flow/scripts/ecte_top_final_report.tcl flow/scripts/ecte_top_clock_report.tcl flow/scripts/ecte_rail_cts_report.tcl

include tools/flow.mk

# The top's detailed routing leaves shorts, which extraction refuses, so its flow in CI, and its
# equivalence check, end at detailed routing.
ecte_top_LAST_DB = $(ecte_top_RESULTS)/5_2_route.odb
include checks/checks.mk
-include tb/bench.mk
-include ci.mk

.PHONY: synth-ecte_rail place-ecte_rail route-ecte_rail final-ecte_rail synth-ecte_top place-ecte_top cts-ecte_top \
  grt-ecte_top route-ecte_top final-ecte_top ci-flow model \
  flow-results flow-results-faults

synth-ecte_rail: $(BUILD)/ecte_rail/synth.v
place-ecte_rail: $(BUILD)/ecte_rail/placed.def $(BUILD)/ecte_rail/placed.png $(BUILD)/ecte_rail/placed_timing.txt
route-ecte_rail: $(ecte_rail_RESULTS)/5_2_route.odb
final-ecte_rail: $(ecte_rail_RESULTS)/6_final.gds $(BUILD)/ecte_rail/abstract/final.done

synth-ecte_top: $(BUILD)/ecte_top/synth.v
place-ecte_top: $(BUILD)/ecte_top/placed.def $(BUILD)/ecte_top/placed.png $(BUILD)/ecte_top/placed_timing.txt
cts-ecte_top: route-inputs-ecte_top
	+$(ecte_top_ROUTE_FLOW) $(ecte_top_RESULTS)/4_1_cts.odb
grt-ecte_top: $(ecte_top_RESULTS)/5_1_grt.odb
$(ecte_top_RESULTS)/5_1_grt.odb: route-inputs-ecte_top
	+$(ecte_top_ROUTE_FLOW) $@
route-ecte_top: $(ecte_top_RESULTS)/5_2_route.odb
final-ecte_top: $(ecte_top_RESULTS)/6_final.gds

# the partition through routing and its views, the top as far as its flow goes, then the floorplan and
# scan targets of the placed levels, and slack and router violations against the open items
ci-flow: place-ecte_rail final-ecte_rail place-ecte_top route-ecte_top
	$(MAKE) floorplan-check
	$(MAKE) flow-results

flow-results:
	$(PYTHON) checks/flow_results.py $(BUILD) signoff/pending

# a fast-corner hold miss, a pin over the slew limit and router violations must fail, a listed placement
# miss and a listed routed level without extracted slack must not
flow-results-faults:
	@if $(PYTHON) checks/flow_results.py tests/cases/flow_results tests/cases/flow_results/pending \
	    > $(BUILD)/flow_results_faults.log; then echo "flow results: the damaged reports passed"; exit 1; fi
	@grep -q "^FAIL  routed-hold-ecte_rail-fast" $(BUILD)/flow_results_faults.log
	@grep -q "^FAIL  routed-limits-ecte_rail" $(BUILD)/flow_results_faults.log
	@grep -q "^FAIL  router-drc-ecte_rail" $(BUILD)/flow_results_faults.log
	@grep -q "^OPEN  placed-setup-ecte_top" $(BUILD)/flow_results_faults.log
	@grep -q "^OPEN  routed-slack-ecte_top" $(BUILD)/flow_results_faults.log
	@grep -q "^FAIL  router-drc-ecte_top" $(BUILD)/flow_results_faults.log
	@echo "flow results: damaged reports caught"

model:
	$(MAKE) -C model/murphi

# Every level from its sources to GDS, the sign-off command on each (the partition first, since the top's
# check of its levels reads that run), then the project's own checks of the targets that the command does
# not measure. Each step runs even where an earlier one fails, and the target fails if any did.
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory final-ecte_rail final-ecte_top || failed=1; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory own-checks own-signoff-checks || failed=1; \
	exit $$failed
