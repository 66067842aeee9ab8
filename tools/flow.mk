FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
PYTHON ?= python3
SDC_HELPER_DIR ?= /opt/signoff
FLOW_THREADS ?= 6

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7_DIR)/lib/NLDM
LIB_DIR = $(BUILD)/lib

# the platform resets DONT_USE_CELLS, so the flow gets it on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE = $(DONT_USE) SDF* *_ASAP7_75t_R
# the flow may size the scan cells that it puts in
PNR_DONT_USE = $(DONT_USE) *_ASAP7_75t_R

vt_libs = $(foreach vt,$(2),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))
DRIVER_SLOW_LIB = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_FAST_LIB = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# run-time copies of the SRAM views without internal power
$(LIB_DIR)/%.lib: $(ASAP7_LIB)/%.lib flow/scripts/strip_internal_power.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/strip_internal_power.py $< $@

# $(call refresh,COPY,SOURCE,RESULTS): copy only a changed file, and drop the results that it makes stale
refresh = mkdir -p $(dir $(1)); cmp -s $(2) $(1) || { cp $(2) $(1); rm -f $(3); }

# $(call restamp,STAMP,TEXT,FILES,RESULTS): drop the results when the content of their inputs changed
restamp = mkdir -p $(dir $(1)); { md5sum $(3); echo '$(subst ',,$(2))'; } > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); rm -f $(4); fi

.PHONY: FORCE
FORCE:

define level_rules
$(1)_ORFS = $$(CURDIR)/$(BUILD)/$(1)/orfs
$(1)_RESULTS = $$($(1)_ORFS)/results/asap7/$(1)/base
$(1)_LOGS = $$($(1)_ORFS)/logs/asap7/$(1)/base
$(1)_SRAM_LIBS = $$(addprefix $(LIB_DIR)/,$$(addsuffix .lib,$$($(1)_SRAMS)))
$(1)_SYNTH_LIBS = $$(call vt_libs,SS,$$($(1)_SYNTH_VT)) $(DRIVER_SLOW_LIB) $$($(1)_SRAM_LIBS)
$(1)_ABSTRACT_VIEWS = $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/abstract/final/$$(block).lef \
  $$(foreach corner,slow typ fast,$(BUILD)/$$(block)/abstract/final/$$(block)_$$(corner).lib))
$(1)_FLOW_DEPENDENCIES = $$($(1)_ABSTRACT_VIEWS)
$(1)_FLOW_ARGS = DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_ORFS) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 \
  SYNTH_NETLIST_FILES=$$(CURDIR)/$(BUILD)/$(1)/synth.v VERILOG_FILES=$$(CURDIR)/$(BUILD)/$(1)/synth.v \
  SDC_FILE=$$(CURDIR)/$$($(1)_SDC) DONT_USE_CELLS='$(PNR_DONT_USE)' \
  ECTE_LIB_DIR=$$(CURDIR)/$(LIB_DIR) DRIVER_SLOW_LIB=$(DRIVER_SLOW_LIB) DRIVER_FAST_LIB=$(DRIVER_FAST_LIB) \
  SCAN_CHAIN_FILE=$$(CURDIR)/$(BUILD)/$(1)/scan_chains.txt \
  $$(foreach block,$$($(1)_BLOCKS),ABSTRACT_DIR=$$(CURDIR)/$(BUILD)/$$(block)/abstract/final)
$(1)_FLOW = $$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $$($(1)_FLOW_ARGS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# synthesis, rerun when the RTL, the constraints, the script or the libraries change
$(BUILD)/$(1)/synth.stamp: FORCE $$($(1)_SYNTH_LIBS)
	@$$(call restamp,$$@,$$($(1)_SYNTH_VT) $$($(1)_BLACKBOXES) $(SYNTH_DONT_USE) $(FLOW_THREADS),\
	  $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$($(1)_SYNTH_LIBS),$$(@D)/synth.v)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp $$($(1)_SYNTH_LIBS)
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$$@ SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_LIBS='$$($(1)_SYNTH_LIBS)' SYNTH_FILES='$$($(1)_RTL)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' \
	  /usr/bin/time -f 'synthesis: %e s, %M kB' $(SYNTH_EXE) tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|synthesis:" $$(@D)/synth.log
	@$(PYTHON) flow/scripts/cell_summary.py $$(@D)/synth_cells.txt | tee $$(@D)/synth_summary.txt

# layout inputs: each change drops the results from the first stage that reads it
.PHONY: inputs-$(1)
inputs-$(1): $(BUILD)/$(1)/synth.v $$($(1)_SYNTH_LIBS) $$($(1)_FLOW_DEPENDENCIES)
	@$$(call refresh,$$($(1)_RESULTS)/1_2_yosys.v,$(BUILD)/$(1)/synth.v,$$($(1)_RESULTS)/1_synth.odb)
	@$$(call refresh,$$($(1)_RESULTS)/1_2_yosys.sdc,$$($(1)_SDC),$$($(1)_RESULTS)/1_synth.odb)
	@$$(call restamp,$$($(1)_RESULTS)/floorplan.stamp,$$($(1)_FLOW_ARGS),flow/$(1)/config.mk \
	  $$($(1)_FLOORPLAN_SCRIPTS) $$($(1)_FLOW_DEPENDENCIES),$$($(1)_RESULTS)/2_1_floorplan.odb)
	@$$(call restamp,$$($(1)_RESULTS)/pdn.stamp,,$$($(1)_PDN_SCRIPTS),$$($(1)_RESULTS)/2_4_floorplan_pdn.odb)
	@$$(call restamp,$$($(1)_RESULTS)/place.stamp,,$$($(1)_PLACE_SCRIPTS),$$($(1)_RESULTS)/3_3_place_gp.odb)

# placement through the flow's stages, each stage's database kept
$$($(1)_RESULTS)/3_place.odb: inputs-$(1)
	+$$($(1)_FLOW) place
	@$(PYTHON) flow/scripts/stage_times.py $$($(1)_LOGS) > $(BUILD)/$(1)/stage_times.txt
	@sed -n '/^$(1) floorplan$$$$/,/^[^ ]/p' $$($(1)_LOGS)/2_1_floorplan.log | sed '$$$$d' > $(BUILD)/$(1)/floorplan.txt

$(BUILD)/$(1)/placed.def: $$($(1)_RESULTS)/3_place.odb flow/scripts/write_def.tcl
	PNR_DB=$$< PNR_DEF=$$@ $(PNR_EXE) -exit -no_init flow/scripts/write_def.tcl > $$(@D)/placed_def.log 2>&1 \
	  || { tail $$(@D)/placed_def.log; exit 1; }

$(BUILD)/$(1)/routed.def: $$($(1)_RESULTS)/5_2_route.odb flow/scripts/write_def.tcl
	PNR_DB=$$< PNR_DEF=$$@ $(PNR_EXE) -exit -no_init flow/scripts/write_def.tcl > $$(@D)/routed_def.log 2>&1 \
	  || { tail $$(@D)/routed_def.log; exit 1; }

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def flow/scripts/placed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$$($(1)_PICTURE_LEFS) $$(filter %.lef,$$($(1)_ABSTRACT_VIEWS))' PICTURE_DEF=$$< PICTURE=$$@ \
	  $(PICTURE_EXE) -exit -no_init -threads 2 flow/scripts/placed_picture.tcl > $$(@D)/placed_png.log 2>&1 \
	  || { tail $$(@D)/placed_png.log; exit 1; }

runs/pictures/$(1)_%.png: $(BUILD)/$(1)/%.def flow/scripts/placed_picture.tcl
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$$($(1)_PICTURE_LEFS) $$(filter %.lef,$$($(1)_ABSTRACT_VIEWS))' PICTURE_DEF=$$< PICTURE=$$@ \
	  PICTURE_WIDTH=900 $(PICTURE_EXE) -exit -no_init -threads 2 flow/scripts/placed_picture.tcl > $(BUILD)/$(1)/$$*_png.log 2>&1 \
	  || { tail $(BUILD)/$(1)/$$*_png.log; exit 1; }

$(BUILD)/$(1)/placed_timing.txt: $$($(1)_RESULTS)/3_place.odb flow/scripts/report_placed.tcl
	TIMING_DB=$$< TIMING_SDC=$$($(1)_SDC) TIMING_LIBS='$$(call vt_libs,SS,$$($(1)_PNR_VT)) $(DRIVER_SLOW_LIB) \
	  $$($(1)_SRAM_LIBS) $$(filter %_slow.lib,$$($(1)_ABSTRACT_VIEWS))' \
	  TIMING_RC=$(ASAP7_DIR)/setRC.tcl \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_placed.tcl > $$@.log 2>&1 \
	  || { tail $$@.log; exit 1; }
	@mv $$@.log $$@
	@grep -h "^core_clk\|^wns\|^tns" $$@ || true
endef

# the partition's constraints for its views, without the driving cells, which a timing model would count into every arc
define abstract_rules
$(BUILD)/$(1)/abstract/$(1).sdc: $$($(1)_SDC)
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@.new
	@$$(call refresh,$$@,$$@.new,); rm -f $$@.new

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach block,$(BLOCKS),$(eval $(call abstract_rules,$(block))))

# Stages after placement: clock tree, repair, routing, fill, GDS and the partition's views. From the
# tree on, hold repair may also take the kit's hold buffers (HB*), which the platform bars together
# with the other small *xp* cells.
XP_CELLS := $(shell sed -n 's/^MACRO \(.*xp.*\)_ASAP7_75t_L$$/\1_ASAP7*/p' $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef)
ROUTE_DONT_USE = $(filter-out *xp*_ASAP7*,$(PNR_DONT_USE)) $(filter-out HB%,$(XP_CELLS))
DRIVER_TYP_LIB = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

define route_rules
$(1)_ROUTE_FLOW = $$($(1)_FLOW) DONT_USE_CELLS='$(ROUTE_DONT_USE)' ROUTED_REPAIR_TCL=$$(CURDIR)/tools/routed_repair.tcl \
  ROUTED_EXTRACT_TCL=$$(CURDIR)/tools/routed_extract.tcl \
  $$($(1)_GRT_ARGS)

# each change drops the results from the first stage that reads it; a new placement drops them by date
.PHONY: route-inputs-$(1)
route-inputs-$(1): $$($(1)_RESULTS)/3_place.odb
	@$$(call restamp,$$($(1)_RESULTS)/cts.stamp,$(ROUTE_DONT_USE),$$($(1)_CTS_SCRIPTS),$$($(1)_RESULTS)/4_1_cts.odb)
	@$$(call restamp,$$($(1)_RESULTS)/grt.stamp,$$($(1)_GRT_ARGS),$$($(1)_GRT_SCRIPTS),$$($(1)_RESULTS)/5_1_grt.odb)
	@$$(call restamp,$$($(1)_RESULTS)/final.stamp,$$($(1)_FINAL_ARGS),$$($(1)_FINAL_SCRIPTS),$$($(1)_RESULTS)/6_1_fill.odb)

# clock tree, repair, global and detailed routing, each stage's database kept
$$($(1)_RESULTS)/5_2_route.odb: route-inputs-$(1)
	+$$($(1)_ROUTE_FLOW) $$@
	@$(PYTHON) flow/scripts/stage_times.py $$($(1)_LOGS) > $(BUILD)/$(1)/stage_times.txt
	@{ grep -h "SRAM clock trunk\|delay buffers at\|worst slack\|hold buffers" \
	    $$($(1)_LOGS)/4_1_cts.log $$($(1)_LOGS)/5_1_grt.log; \
	  grep -h "GRT-9010\|GRT-9011" $$($(1)_LOGS)/5_1_grt.log; \
	  grep -h "Number of violations\|DRT-9910\|Violations left\|^detailed routing:" $$($(1)_LOGS)/5_2_route.log | tail -3; \
	} | tee $(BUILD)/$(1)/route_summary.txt

# fill, final report with extracted parasitics, GDS, and the hand-off copies
$$($(1)_RESULTS)/6_final.gds: route-inputs-$(1) $$($(1)_RESULTS)/5_2_route.odb
	+$$($(1)_ROUTE_FLOW) $$($(1)_FINAL_ARGS) finish
	@$(PYTHON) flow/scripts/stage_times.py $$($(1)_LOGS) > $(BUILD)/$(1)/stage_times.txt
	@for kind in def gds v spef; do cp $$($(1)_RESULTS)/6_final.$$$$kind $(BUILD)/$(1)/final.$$$$kind; done
	@sed -n '/^final timing/,$$$$p' $$($(1)_LOGS)/6_report.log > $(BUILD)/$(1)/final_report.txt
	@grep -h "worst slack\|hold buffers" $(BUILD)/$(1)/final_report.txt
endef

# a routed partition's views for the level above: its LEF, and Liberty of each corner in a session of its
# own, from constraints without the driving cells and the routed parasitics. A view whose content is
# unchanged keeps its file, since the level above rebuilds from its floorplan on a newer LEF.
define partition_view_rules
$(BUILD)/$(1)/abstract/final/%.lib: $$($(1)_RESULTS)/6_final.gds $(BUILD)/$(1)/abstract/$(1).sdc \
    flow/scripts/write_partition_views.tcl $$($(1)_SRAM_LIBS)
	@mkdir -p $$(@D)
	ABSTRACT_CORNER=$$(patsubst $(1)_%,%,$$*) ABSTRACT_DB=$$($(1)_RESULTS)/6_final.odb \
	ABSTRACT_SPEF=$$($(1)_RESULTS)/6_final.spef ABSTRACT_SDC=$(BUILD)/$(1)/abstract/$(1).sdc \
	ABSTRACT_LIBS='$$(call corner_libs,$$(patsubst $(1)_%,%,$$*),$(1))' ABSTRACT_LIB=$$@.new \
	$$(if $$(filter $(1)_slow,$$*),ABSTRACT_LEF=$$(@D)/$(1).lef.new) \
	  /usr/bin/time -f 'views $$*: %e s' $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) \
	  flow/scripts/write_partition_views.tcl > $$(@D)/$$*.log 2>&1 || { tail $$(@D)/$$*.log; exit 1; }
	@for view in $$@ $$(if $$(filter $(1)_slow,$$*),$$(@D)/$(1).lef); do \
	  if cmp -s $$$$view.new $$$$view; then rm $$$$view.new; else mv $$$$view.new $$$$view; fi; \
	done

$(BUILD)/$(1)/abstract/final/$(1).lef: $(BUILD)/$(1)/abstract/final/$(1)_slow.lib ;

$(BUILD)/$(1)/abstract/final.done: $(foreach corner,slow typ fast,$(BUILD)/$(1)/abstract/final/$(1)_$(corner).lib)
	@touch $$@
	@tail -qn1 $$(@D)/final/*.log
endef

corner_libs = $(if $(filter slow,$(1)),$(call vt_libs,SS,$($(2)_PNR_VT)) $(DRIVER_SLOW_LIB),$(if $(filter typ,$(1)),\
  $(call vt_libs,TT,$($(2)_PNR_VT)) $(DRIVER_TYP_LIB),$(call vt_libs,FF,$($(2)_PNR_VT)) $(DRIVER_FAST_LIB))) $($(2)_SRAM_LIBS)

$(foreach level,$(ROUTED_LEVELS),$(eval $(call route_rules,$(level))))
$(foreach block,$(filter $(BLOCKS),$(ROUTED_LEVELS)),$(eval $(call partition_view_rules,$(block))))
